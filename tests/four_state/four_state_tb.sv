`timescale 1ns/1ps

module four_state_tb;

    localparam realtime CORE_PERIOD = 7.273;
    localparam realtime AFE_PERIOD = 12.5;
    localparam realtime SPI_PERIOD = 100.0;
    localparam realtime RESET_LENGTH = 200.0;
    localparam realtime RUN_LENGTH = 3000.0;

    logic core_clk = 1'b0;
    logic afe_clk = 1'b0;
    logic spi_clk = 1'b0;
    logic rst_n = 1'b0;
    wire  [7:0] fmt_data;
    wire  fmt_clk;
    wire  fmt_valid;
    wire  fmt_block_start;
    wire  servo_clk;
    wire  servo_frame;
    wire  servo_data;
    wire  spi_miso;
    wire  irq;
    wire  bist_done;
    wire  bist_fail;

    weaverbird u_chip (
        .afe_clk        (afe_clk),
        .afe_a_gate     (1'b0),
        .afe_b_gate     (1'b0),
        .afe_a_sample   (6'd0),
        .afe_b_sample   (6'd0),
        .fmt_clk        (fmt_clk),
        .fmt_data       (fmt_data),
        .fmt_valid      (fmt_valid),
        .fmt_block_start(fmt_block_start),
        .fmt_ready      (1'b1),
        .servo_clk      (servo_clk),
        .servo_frame    (servo_frame),
        .servo_data     (servo_data),
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .spi_clk        (spi_clk),
        .spi_cs_n       (1'b1),
        .spi_mosi       (1'b0),
        .spi_miso       (spi_miso),
        .irq            (irq),
        .head_switch    (1'b0),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail)
    );

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(AFE_PERIOD / 2) afe_clk = ~afe_clk;
    always #(SPI_PERIOD / 2) spi_clk = ~spi_clk;

    // the first eight reset to 0, the two forwarded clocks toggle
    localparam int OUTPUTS = 10;
    localparam int QUIET = 8;
    string names [OUTPUTS] = '{"fmt_valid", "fmt_block_start", "servo_frame", "servo_data",
        "spi_miso", "irq", "bist_done", "bist_fail", "fmt_clk", "servo_clk"};
    logic [OUTPUTS-1:0] outputs;
    assign outputs = {servo_clk, fmt_clk, bist_fail, bist_done, irq, spi_miso,
        servo_data, servo_frame, fmt_block_start, fmt_valid};

    int unknown [OUTPUTS];
    int samples;
    int fmt_clk_edges;
    int servo_clk_edges;
    logic checking = 1'b0;
    int failures;

    always @(posedge fmt_clk) begin
        if (checking) begin
            fmt_clk_edges++;
        end
    end

    always @(posedge servo_clk) begin
        if (checking) begin
            servo_clk_edges++;
        end
    end

    always @(negedge core_clk) begin
        if (checking) begin
            samples++;
            for (int index = 0; index < OUTPUTS; index++) begin
                if ($isunknown(outputs[index])) begin
                    if (unknown[index] == 0) begin
                        $display("four state: %s is %b at %0.3f ns", names[index], outputs[index], $realtime);
                    end
                    unknown[index]++;
                end
            end
        end
    end

    task automatic expect_reset_values(input string moment);
        for (int index = 0; index < QUIET; index++) begin
            if (outputs[index] !== 1'b0) begin
                $display("four state: %s is %b %s, not 0", names[index], outputs[index], moment);
                failures++;
            end
        end
    endtask

    // the reset is asserted from the start, while the chip is unknown, and
    // released between clock edges
    initial begin
        #1.0;
        expect_reset_values("1 ns into the reset");
        #(RESET_LENGTH - 4.0);
        expect_reset_values("3 ns before the reset is released");
        #3.0;
        rst_n = 1'b1;
        checking = 1'b1;
        #(RUN_LENGTH);
        checking = 1'b0;

        for (int index = 0; index < OUTPUTS; index++) begin
            $display("four state: %s is %b at the end, unknown in %0d of %0d samples",
                names[index], outputs[index], unknown[index], samples);
            if (unknown[index] != 0) begin
                failures++;
            end
        end
        $display("four state: fmt_clk rose %0d times and servo_clk %0d times", fmt_clk_edges, servo_clk_edges);
        if (fmt_clk_edges == 0 || servo_clk_edges == 0) begin
            failures++;
        end
        if (failures != 0 || samples == 0) begin
            $fatal(1, "four state: %0d checks failed", failures);
        end
        $display("four state: passed, %0d outputs free of X and Z for %0.0f ns after reset", OUTPUTS, RUN_LENGTH);
        $finish;
    end

endmodule
