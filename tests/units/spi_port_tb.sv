`timescale 1ns / 1ps

module spi_port_tb;

    localparam realtime SPI_HALF = 50.0;
    localparam realtime CORE_PERIOD = 7.273;
    localparam realtime CS_HIGH_MIN = 200.0;

    logic        core_clk = 1'b0;
    logic        rst_n;
    logic        spi_clk = 1'b0;
    logic        spi_cs_n;
    logic        spi_mosi = 1'b0;
    logic        spi_miso;
    logic        request_toggle;
    logic        request_write;
    logic [6:0]  request_address;
    logic [15:0] request_data;
    logic [15:0] read_data = 16'h0000;

    spi_port dut (
        .spi_clk        (spi_clk),
        .spi_rst_n      (rst_n),
        .spi_frame_rst_n(rst_n & ~spi_cs_n),
        .spi_mosi       (spi_mosi),
        .spi_miso       (spi_miso),
        .request_toggle (request_toggle),
        .request_write  (request_write),
        .request_address(request_address),
        .request_data   (request_data),
        .read_data      (read_data)
    );

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    int errors = 0;

    task automatic fail(input string message);
        $display("ERROR at %0t: %s", $realtime, message);
        errors++;
    endtask

    // core side: toggle synchronizer, one access per request
    logic [2:0] toggle_sync = 3'b000;
    int         requests = 0;
    logic       last_write;
    logic [6:0] last_address;
    logic [15:0] last_data;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_sync <= 3'b000;
        end else begin
            toggle_sync <= {toggle_sync[1:0], request_toggle};
        end
    end

    always @(posedge core_clk) begin
        if (toggle_sync[2] != toggle_sync[1]) begin
            requests <= requests + 1;
            last_write <= request_write;
            last_address <= request_address;
            last_data <= request_data;
            if (!request_write) begin
                read_data <= 16'($urandom);
            end
        end
    end

    // spi_miso must change only at a falling edge of spi_clk
    realtime last_fall = 0.0;

    always @(negedge spi_clk) last_fall = $realtime;

    always @(spi_miso) begin
        if (rst_n && !spi_cs_n && $realtime != last_fall) begin
            fail($sformatf("spi_miso changed %0.1f ns after the falling edge", $realtime - last_fall));
        end
    end

    // host, mode 0, msb first
    task automatic frame(input int clocks, input logic [31:0] word, output logic [31:0] captured,
                         input realtime cs_lead = SPI_HALF);
        captured = 32'd0;
        spi_cs_n = 1'b0;
        spi_mosi = word[31];
        #(cs_lead);
        for (int bit_number = 0; bit_number < clocks; bit_number++) begin
            spi_clk = 1'b1;
            if (bit_number < 32) begin
                captured[31 - bit_number] = spi_miso;
            end
            #(SPI_HALF);
            spi_clk = 1'b0;
            #(10.0);
            spi_mosi = (bit_number < 31) ? word[30 - bit_number] : 1'($urandom);
            #(SPI_HALF - 10.0);
        end
        spi_cs_n = 1'b1;
        spi_mosi = 1'($urandom);
        #(CS_HIGH_MIN);
    endtask

    task automatic expect_requests(input int count, input string what);
        repeat (6) @(posedge core_clk);
        if (requests != count) begin
            fail($sformatf("%s: %0d requests, expected %0d", what, requests, count));
        end
    endtask

    task automatic write_frame(input logic [6:0] address, input logic [15:0] data, input int clocks = 24,
                               input realtime cs_lead = SPI_HALF);
        logic [31:0] captured;
        int previous;
        previous = requests;
        frame(clocks, {1'b1, address, data, 8'h00}, captured, cs_lead);
        expect_requests(previous + 1, $sformatf("write 0x%02h", address));
        if (!last_write || last_address != address || last_data != data) begin
            fail($sformatf("write 0x%02h 0x%04h seen as write %0b 0x%02h 0x%04h",
                           address, data, last_write, last_address, last_data));
        end
        if (captured[31 -: 24] != 24'd0) begin
            fail("spi_miso not low during a write");
        end
    endtask

    task automatic read_frame(input logic [6:0] address, input int clocks = 32);
        logic [31:0] captured;
        int previous;
        previous = requests;
        frame(clocks, {1'b0, address, 24'($urandom)}, captured);
        expect_requests(previous + 1, $sformatf("read 0x%02h", address));
        if (last_write || last_address != address) begin
            fail($sformatf("read 0x%02h seen as write %0b 0x%02h", address, last_write, last_address));
        end
        if (captured[31:16] != 16'd0) begin
            fail($sformatf("read 0x%02h: first 16 bits 0x%04h", address, captured[31:16]));
        end
        if (captured[15:0] != read_data) begin
            fail($sformatf("read 0x%02h: data 0x%04h, expected 0x%04h", address, captured[15:0], read_data));
        end
    endtask

    task automatic cut_frame(input int clocks, input logic write, input int expected_requests);
        logic [31:0] captured;
        int previous;
        previous = requests;
        frame(clocks, {write, 31'($urandom)}, captured);
        expect_requests(previous + expected_requests,
                        $sformatf("%s cut after %0d bits", write ? "write" : "read", clocks));
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 0);

        // reset, then the first frame after the core is out of reset
        rst_n = 1'b0;
        spi_cs_n = 1'b1;
        #(100.0);
        if (spi_miso !== 1'b0 || request_toggle !== 1'b0) begin
            fail($sformatf("outputs not at their reset values: spi_miso %b request_toggle %b", spi_miso, request_toggle));
        end
        rst_n = 1'b1;
        #(1000.0);
        write_frame(7'h0C, 16'hA5C3);

        // back to back at the shortest spi_cs_n high time
        write_frame(7'h01, 16'h0003);
        write_frame(7'h7F, 16'hFFFF);
        read_frame(7'h00);
        read_frame(7'h55);
        for (int i = 0; i < 20; i++) begin
            if ($urandom_range(1) != 0) begin
                write_frame(7'($urandom), 16'($urandom), 24, SPI_HALF + real'($urandom_range(200)));
            end else begin
                read_frame(7'($urandom));
            end
        end

        // cut frames make no write; a read is taken once its eighth bit is in
        cut_frame(0, 1'b1, 0);
        cut_frame(1, 1'b1, 0);
        cut_frame(8, 1'b1, 0);
        cut_frame(23, 1'b1, 0);
        write_frame(7'h21, 16'h01FF);
        cut_frame(7, 1'b0, 0);
        read_frame(7'h02);
        cut_frame(8, 1'b0, 1);
        cut_frame(20, 1'b0, 1);
        cut_frame(31, 1'b0, 1);
        read_frame(7'h03);

        // extra clocks after the last bit
        write_frame(7'h30, 16'h1234, 24 + 50);
        read_frame(7'h31, 32 + 40);

        // reset in mid-frame clears the frame and the request state
        spi_cs_n = 1'b0;
        #(SPI_HALF);
        repeat (12) begin
            spi_clk = 1'b1;
            #(SPI_HALF);
            spi_clk = 1'b0;
            #(SPI_HALF);
        end
        rst_n = 1'b0;
        #(20.0);
        if (request_toggle !== 1'b0 || request_address !== 7'd0 || request_data !== 16'd0) begin
            fail("request registers not cleared by reset");
        end
        spi_cs_n = 1'b1;
        #(100.0);
        rst_n = 1'b1;
        #(1000.0);
        write_frame(7'h0D, 16'h7FFE);
        read_frame(7'h0D);

        if (errors == 0) begin
            $display("spi_port_tb: %0d requests", requests);
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL spi_port_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(1ms);
        $error("BENCH FAIL spi_port_tb: watchdog");
        $finish;
    end

endmodule
