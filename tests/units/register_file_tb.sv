`timescale 1ns / 1ps

module register_file_tb #(
    parameter int N_TAPS = 10
);

    localparam realtime PERIOD = 7.273;

    logic                 clk = 1'b0;
    logic                 rst_n;
    logic                 scan_en = 1'b0;
    logic                 request_toggle;
    logic                 request_write;
    logic [6:0]           request_address;
    logic [15:0]          request_data;
    logic [15:0]          read_data;
    logic                 a_enable;
    logic                 b_enable;
    logic                 a_soft_reset;
    logic                 b_soft_reset;
    logic [N_TAPS*10-1:0] a_coefficients;
    logic [N_TAPS*10-1:0] b_coefficients;
    logic [15:0]          pilot_increment_1;
    logic [15:0]          pilot_increment_2;
    logic                 bist_start;
    logic                 a_idle;
    logic                 b_idle;
    logic                 streamer_idle;
    logic                 buffers_free;
    logic                 a_overflow;
    logic                 b_overflow;
    logic                 a_block_good;
    logic                 a_block_bad;
    logic                 a_code_violation;
    logic                 b_block_good;
    logic                 b_block_bad;
    logic                 b_code_violation;
    logic                 bist_busy;
    logic                 bist_done;
    logic                 bist_fail;
    logic [9:0]           bist_result;
    logic                 bist_finished;
    logic                 frame_start;
    logic [1:0]           frame_flags;
    logic [15:0]          frame_a_difference;
    logic [15:0]          frame_a_sum;
    logic [15:0]          frame_b_difference;
    logic [15:0]          frame_b_sum;
    logic                 irq;

    register_file #(.N_TAPS(N_TAPS)) dut (.*);

    always #(PERIOD / 2.0) clk = ~clk;

    int errors = 0;

    task automatic fail(input string message);
        $display("ERROR at %0t: %s", $realtime, message);
        errors++;
    endtask

    // event inputs are driven just after a rising edge, one cycle wide
    task automatic pulse(ref logic event_input, input int cycles = 1);
        repeat (cycles) begin
            event_input = 1'b1;
            @(posedge clk);
            #(1.0);
        end
        event_input = 1'b0;
    endtask

    // requests arrive as from the spi port: held command, then the toggle
    task automatic request(input logic write, input logic [6:0] address, input logic [15:0] data);
        request_write = write;
        request_address = address;
        request_data = data;
        #(0.5);
        request_toggle = ~request_toggle;
        repeat (6) @(posedge clk);
        #(1.0);
    endtask

    task automatic write_register(input logic [6:0] address, input logic [15:0] data);
        request(1'b1, address, data);
    endtask

    task automatic read_register(input logic [6:0] address, output logic [15:0] data);
        request(1'b0, address, 16'($urandom));
        data = read_data;
    endtask

    task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string what);
        logic [15:0] data;
        read_register(address, data);
        if (data !== expected) begin
            fail($sformatf("%s: 0x%02h reads 0x%04h, expected 0x%04h", what, address, data, expected));
        end
    endtask

    // number of edges from the toggle to the access, found once
    int access_edges;

    task automatic calibrate();
        int edges;
        expect_register(7'h03, 16'h0000, "calibration");
        request_write = 1'b0;
        request_address = 7'h00;
        @(posedge clk);
        #(1.0);
        request_toggle = ~request_toggle;
        edges = 0;
        while (read_data !== 16'h5752 && edges < 10) begin
            @(posedge clk);
            edges++;
            #(0.1);
        end
        access_edges = edges;
        if (edges < 2 || edges > 4) begin
            fail($sformatf("read taken %0d edges after the toggle", edges));
        end
        repeat (4) @(posedge clk);
        #(1.0);
    endtask

    // a write whose access edge is known, with an event placed around it
    task automatic timed_write(input logic [6:0] address, input logic [15:0] data,
                               ref logic event_input, input int event_offset);
        request_write = 1'b1;
        request_address = address;
        request_data = data;
        @(posedge clk);
        #(1.0);
        request_toggle = ~request_toggle;
        for (int edge_number = 1; edge_number <= access_edges + 2; edge_number++) begin
            event_input = (edge_number == access_edges + event_offset);
            @(posedge clk);
            #(1.0);
        end
        event_input = 1'b0;
        repeat (4) @(posedge clk);
        #(1.0);
    endtask

    function automatic logic [15:0] tap_value(input logic [9:0] tap);
        return {{6{tap[9]}}, tap};
    endfunction

    // self-test controller stand-in: busy for a while after each start
    int   starts = 0;
    logic start_last = 1'b0;

    always @(posedge clk) begin
        if (bist_start) begin
            starts <= starts + 1;
        end
        start_last <= bist_start;
        if (bist_start && start_last) begin
            fail("start longer than one cycle");
        end
    end

    task automatic start_test(input logic [15:0] control, input logic accepted, input string what);
        int previous;
        logic [15:0] status;
        previous = starts;
        write_register(7'h02, 16'h1F00);
        write_register(7'h01, control);
        if (starts != previous + (accepted ? 1 : 0)) begin
            fail($sformatf("%s: %0d starts, expected %0d", what, starts - previous, accepted ? 1 : 0));
        end
        read_register(7'h02, status);
        if (status[10] != !accepted) begin
            fail($sformatf("%s: BIST_REFUSED %0b", what, status[10]));
        end
    endtask

    logic [9:0]  a_model [N_TAPS];
    logic [9:0]  b_model [N_TAPS];
    logic [15:0] data;
    logic [15:0] expected_value;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        rst_n = 1'b0;
        request_toggle = 1'b0;
        request_write = 1'b0;
        request_address = 7'h00;
        request_data = 16'h0000;
        a_idle = 1'b1;
        b_idle = 1'b1;
        streamer_idle = 1'b1;
        buffers_free = 1'b1;
        a_overflow = 1'b0;
        b_overflow = 1'b0;
        a_block_good = 1'b0;
        a_block_bad = 1'b0;
        a_code_violation = 1'b0;
        b_block_good = 1'b0;
        b_block_bad = 1'b0;
        b_code_violation = 1'b0;
        bist_busy = 1'b0;
        bist_done = 1'b0;
        bist_fail = 1'b0;
        bist_result = 10'h000;
        bist_finished = 1'b0;
        frame_start = 1'b0;
        frame_flags = 2'b00;
        frame_a_difference = 16'h0000;
        frame_a_sum = 16'h0000;
        frame_b_difference = 16'h0000;
        frame_b_sum = 16'h0000;
        #(20.0);
        if (irq !== 1'b0 || bist_start !== 1'b0 || read_data !== 16'h0000 || a_enable !== 1'b0) begin
            fail("outputs not at their reset values");
        end
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        #(1.0);

        // reset values, the first request after reset
        expect_register(7'h00, 16'h5752, "ID");
        expect_register(7'h01, 16'h0000, "CONTROL reset");
        expect_register(7'h02, 16'h0007, "STATUS reset");
        expect_register(7'h03, 16'h0000, "IRQ_ENABLE reset");
        expect_register(7'h04, 16'h0000, "BIST_RESULT reset");
        for (int address = 5; address <= 10; address++) begin
            expect_register(7'(address), 16'h0000, "counter reset");
        end
        calibrate();

        // unlisted and reserved bits read 0 and ignore writes
        for (int address = 0; address < 128; address++) begin
            write_register(7'(address), (address == 2) ? 16'h0000 : 16'hFFFF);
        end
        expect_register(7'h00, 16'h5752, "ID written");
        expect_register(7'h01, 16'h001F, "CONTROL written");
        expect_register(7'h03, 16'h7F00, "IRQ_ENABLE written");
        expect_register(7'h0C, 16'hFFFF, "PILOT_INC_1 written");
        for (int address = 0; address < 128; address++) begin
            if (!(address inside {[0:10], [12:18]})
                    && !(address >= 32 && address < 32 + N_TAPS)
                    && !(address >= 48 && address < 48 + N_TAPS)) begin
                expect_register(7'(address), 16'h0000, "unlisted");
            end
        end
        write_register(7'h01, 16'h0000);
        write_register(7'h03, 16'h0000);
        write_register(7'h02, 16'h1F00);
        if (a_enable || b_enable || a_soft_reset || b_soft_reset) begin
            fail("CONTROL outputs not cleared");
        end

        // coefficients and pilot increments
        for (int k = 0; k < N_TAPS; k++) begin
            a_model[k] = 10'($urandom);
            b_model[k] = 10'($urandom);
            write_register(7'h20 + 7'(k), {6'($urandom), a_model[k]});
            write_register(7'h30 + 7'(k), {6'($urandom), b_model[k]});
        end
        a_model[0] = 10'h200;
        write_register(7'h20, 16'h0200);
        b_model[N_TAPS - 1] = 10'h1FF;
        write_register(7'h30 + 7'(N_TAPS - 1), 16'hFDFF);
        for (int k = 0; k < N_TAPS; k++) begin
            expect_register(7'h20 + 7'(k), tap_value(a_model[k]), "A coefficient");
            expect_register(7'h30 + 7'(k), tap_value(b_model[k]), "B coefficient");
            if (a_coefficients[10*k +: 10] !== a_model[k] || b_coefficients[10*k +: 10] !== b_model[k]) begin
                fail($sformatf("coefficient bus tap %0d", k));
            end
        end
        write_register(7'h0C, 16'h1234);
        write_register(7'h0D, 16'hFEDC);
        expect_register(7'h0C, 16'h1234, "PILOT_INC_1");
        expect_register(7'h0D, 16'hFEDC, "PILOT_INC_2");
        if (pilot_increment_1 !== 16'h1234 || pilot_increment_2 !== 16'hFEDC) begin
            fail("pilot increment outputs");
        end

        // writes to reserved tap addresses open the gate and change no tap
        for (int k = N_TAPS; k < 16; k++) begin
            write_register(7'h20 + 7'(k), 16'hFFFF);
            write_register(7'h30 + 7'(k), 16'hFFFF);
        end
        for (int k = 0; k < N_TAPS; k++) begin
            if (a_coefficients[10*k +: 10] !== a_model[k] || b_coefficients[10*k +: 10] !== b_model[k]) begin
                fail($sformatf("coefficient bus tap %0d after reserved writes", k));
            end
        end

        // frame results and live status
        frame_a_difference = 16'h8001;
        frame_a_sum = 16'h7FFE;
        frame_b_difference = 16'h0F0F;
        frame_b_sum = 16'hF0F0;
        frame_flags = 2'b10;
        frame_start = 1'b1;
        @(posedge clk);
        #(1.0);
        frame_start = 1'b0;
        expect_register(7'h0E, 16'h8001, "A_DIFFERENCE");
        expect_register(7'h0F, 16'h7FFE, "A_SUM");
        expect_register(7'h10, 16'h0F0F, "B_DIFFERENCE");
        expect_register(7'h11, 16'hF0F0, "B_SUM");
        expect_register(7'h12, 16'h0002, "PILOT_FLAGS");
        a_idle = 1'b0;
        bist_done = 1'b1;
        expect_register(7'h02, 16'h2016, "STATUS live");
        b_idle = 1'b0;
        streamer_idle = 1'b0;
        bist_busy = 1'b1;
        bist_done = 1'b0;
        bist_fail = 1'b1;
        bist_result = 10'h2A5;
        expect_register(7'h02, 16'h2028, "STATUS live");
        expect_register(7'h04, 16'h02A5, "BIST_RESULT");
        a_idle = 1'b1;
        b_idle = 1'b1;
        streamer_idle = 1'b1;
        bist_busy = 1'b0;
        bist_fail = 1'b0;

        // a frame start while PILOT_FRAME is set is a missed frame
        write_register(7'h02, 16'h2000);
        expect_register(7'h02, 16'h0007, "PILOT_FRAME cleared");
        pulse(frame_start);
        pulse(frame_start);
        expect_register(7'h02, 16'h6007, "PILOT_MISSED");
        write_register(7'h02, 16'h4000);
        timed_write(7'h02, 16'h2000, frame_start, 0);
        expect_register(7'h02, 16'h6007, "frame start at the clear of PILOT_FRAME");
        write_register(7'h02, 16'h6000);
        expect_register(7'h02, 16'h0007, "pilot bits cleared");

        // read data is held until the next request
        expect_register(7'h05, 16'h0000, "A_BLOCKS_GOOD");
        pulse(a_block_good, 5);
        if (read_data !== 16'h0000) begin
            fail("read data changed without a request");
        end
        expect_register(7'h05, 16'h0005, "A_BLOCKS_GOOD after a write");
        write_register(7'h03, 16'h0000);
        if (read_data !== 16'h0005) begin
            fail("read data changed by a write");
        end

        // counters count, wrap and clear with their channel's soft reset
        pulse(a_block_bad, 3);
        pulse(a_code_violation, 7);
        pulse(b_block_good, 11);
        pulse(b_block_bad, 13);
        pulse(b_code_violation, 65536 + 17);
        expect_register(7'h06, 16'd3, "A_BLOCKS_BAD");
        expect_register(7'h07, 16'd7, "A_VIOLATIONS");
        expect_register(7'h08, 16'd11, "B_BLOCKS_GOOD");
        expect_register(7'h09, 16'd13, "B_BLOCKS_BAD");
        expect_register(7'h0A, 16'd17, "B_VIOLATIONS wrapped");
        write_register(7'h01, 16'h0004);
        pulse(a_block_good, 2);
        pulse(b_block_good, 2);
        expect_register(7'h05, 16'd0, "A_BLOCKS_GOOD in soft reset");
        expect_register(7'h06, 16'd0, "A_BLOCKS_BAD in soft reset");
        expect_register(7'h07, 16'd0, "A_VIOLATIONS in soft reset");
        expect_register(7'h08, 16'd13, "B_BLOCKS_GOOD beside A soft reset");
        write_register(7'h01, 16'h0008);
        pulse(a_block_good, 1);
        expect_register(7'h05, 16'd1, "A_BLOCKS_GOOD after soft reset");
        expect_register(7'h08, 16'd0, "B_BLOCKS_GOOD in soft reset");
        expect_register(7'h09, 16'd0, "B_BLOCKS_BAD in soft reset");
        expect_register(7'h0A, 16'd0, "B_VIOLATIONS in soft reset");
        write_register(7'h01, 16'h0000);

        // a soft reset clears the counters with no event beside it
        pulse(a_block_bad, 2);
        pulse(b_code_violation, 3);
        expect_register(7'h06, 16'd2, "A_BLOCKS_BAD before soft reset");
        expect_register(7'h0A, 16'd3, "B_VIOLATIONS before soft reset");
        write_register(7'h01, 16'h000C);
        expect_register(7'h05, 16'd0, "A_BLOCKS_GOOD in an idle soft reset");
        expect_register(7'h06, 16'd0, "A_BLOCKS_BAD in an idle soft reset");
        expect_register(7'h0A, 16'd0, "B_VIOLATIONS in an idle soft reset");
        write_register(7'h01, 16'h0000);
        for (int k = 0; k < N_TAPS; k++) begin
            expect_register(7'h20 + 7'(k), tap_value(a_model[k]), "A coefficient after soft reset");
        end

        // sticky bits and the interrupt
        pulse(a_overflow);
        pulse(b_overflow);
        pulse(bist_finished);
        expect_register(7'h02, 16'h1307, "sticky set");
        if (irq !== 1'b0) begin
            fail("irq without an enable");
        end
        write_register(7'h03, 16'h0400);
        if (irq !== 1'b0) begin
            fail("irq from a clear bit");
        end
        write_register(7'h03, 16'h0200);
        if (irq !== 1'b1) begin
            fail("irq missing for B_OVERFLOW");
        end
        write_register(7'h02, 16'h00FF);
        expect_register(7'h02, 16'h1307, "sticky after writing 0");
        write_register(7'h02, 16'h0200);
        expect_register(7'h02, 16'h1107, "B_OVERFLOW cleared");
        if (irq !== 1'b0) begin
            fail("irq after clear");
        end
        write_register(7'h03, 16'h1F00);
        if (irq !== 1'b1) begin
            fail("irq missing with all enables");
        end
        write_register(7'h02, 16'h1F00);
        expect_register(7'h02, 16'h0007, "sticky cleared");
        if (irq !== 1'b0) begin
            fail("irq after clearing all");
        end

        // active-low interrupt
        write_register(7'h01, 16'h0010);
        if (irq !== 1'b1) begin
            fail("irq low with IRQ_LOW set and nothing pending");
        end
        pulse(b_overflow);
        repeat (2) @(posedge clk);
        #(1.0);
        if (irq !== 1'b0) begin
            fail("irq not asserted low for B_OVERFLOW with IRQ_LOW set");
        end
        write_register(7'h02, 16'h0200);
        if (irq !== 1'b1) begin
            fail("irq still low after clear with IRQ_LOW set");
        end
        write_register(7'h01, 16'h0000);
        if (irq !== 1'b0) begin
            fail("irq high after IRQ_LOW cleared");
        end

        // each event input raises irq through its own enable
        write_register(7'h03, 16'h0100);
        pulse(a_overflow);
        repeat (2) @(posedge clk);
        if (irq !== 1'b1) begin
            fail("irq missing for A_OVERFLOW");
        end
        write_register(7'h03, 16'h1000);
        if (irq !== 1'b0) begin
            fail("irq for A_OVERFLOW without its enable");
        end
        pulse(bist_finished);
        repeat (2) @(posedge clk);
        if (irq !== 1'b1) begin
            fail("irq missing for BIST_FINISHED");
        end
        write_register(7'h02, 16'h1F00);
        write_register(7'h03, 16'h0C00);
        start_test(16'h0101, 1'b0, "refused start for irq");
        if (irq !== 1'b1) begin
            fail("irq missing for BIST_REFUSED");
        end
        write_register(7'h01, 16'h0000);
        write_register(7'h02, 16'h1F00);
        if (irq !== 1'b0) begin
            fail("irq after clearing BIST_REFUSED");
        end
        bist_busy = 1'b1;
        write_register(7'h01, 16'h0002);
        bist_busy = 1'b0;
        if (irq !== 1'b1) begin
            fail("irq missing for ENABLE_REFUSED");
        end
        write_register(7'h02, 16'h1F00);
        write_register(7'h03, 16'h2000);
        pulse(frame_start);
        repeat (2) @(posedge clk);
        if (irq !== 1'b1) begin
            fail("irq missing for PILOT_FRAME");
        end
        write_register(7'h03, 16'h4000);
        if (irq !== 1'b0) begin
            fail("irq for PILOT_FRAME without its enable");
        end
        pulse(frame_start);
        repeat (2) @(posedge clk);
        if (irq !== 1'b1) begin
            fail("irq missing for PILOT_MISSED");
        end
        write_register(7'h02, 16'h6000);
        write_register(7'h03, 16'h0000);

        // a new event in the cycle of the clear is kept, one cycle earlier is cleared
        timed_write(7'h02, 16'h0100, a_overflow, 0);
        expect_register(7'h02, 16'h0107, "event at the clear");
        timed_write(7'h02, 16'h0100, a_overflow, -1);
        expect_register(7'h02, 16'h0007, "event before the clear");
        timed_write(7'h02, 16'h1000, bist_finished, 0);
        expect_register(7'h02, 16'h1007, "finish at the clear");
        write_register(7'h02, 16'h1000);

        // self-test start rule
        start_test(16'h0100, 1'b1, "start with all idle");
        write_register(7'h01, 16'h0000);
        if (starts != 1) begin
            fail("start without BIST_START");
        end
        expect_register(7'h02, 16'h0007, "no refusal without start");
        write_register(7'h01, 16'h0001);
        start_test(16'h0100, 1'b0, "start with A enabled");
        write_register(7'h01, 16'h0002);
        start_test(16'h0100, 1'b0, "start with B enabled");
        start_test(16'h0101, 1'b0, "start that sets A_ENABLE");
        write_register(7'h01, 16'h0000);
        a_idle = 1'b0;
        start_test(16'h0100, 1'b0, "start with A busy");
        a_idle = 1'b1;
        b_idle = 1'b0;
        start_test(16'h0100, 1'b0, "start with B busy");
        b_idle = 1'b1;
        streamer_idle = 1'b0;
        start_test(16'h0100, 1'b0, "start with the streamer busy");
        streamer_idle = 1'b1;
        buffers_free = 1'b0;
        start_test(16'h0100, 1'b0, "start with a half waiting");
        buffers_free = 1'b1;
        bist_busy = 1'b1;
        start_test(16'h0100, 1'b0, "start while testing");
        start_test(16'h010C, 1'b0, "start with soft resets while testing");
        if (!a_soft_reset || !b_soft_reset) begin
            fail("soft reset bits refused while testing");
        end
        write_register(7'h01, 16'h0000);

        // enables are refused while the test runs
        write_register(7'h02, 16'h1F00);
        write_register(7'h01, 16'h0001);
        expect_register(7'h01, 16'h0000, "A_ENABLE during test");
        expect_register(7'h02, 16'h080F, "ENABLE_REFUSED");
        write_register(7'h02, 16'h0800);
        write_register(7'h01, 16'h0006);
        expect_register(7'h01, 16'h0004, "B_ENABLE during test");
        expect_register(7'h02, 16'h080F, "ENABLE_REFUSED again");
        write_register(7'h02, 16'h0800);
        write_register(7'h01, 16'h0008);
        expect_register(7'h02, 16'h000F, "no refusal for a write without enables");
        bist_busy = 1'b0;
        write_register(7'h01, 16'h0003);
        expect_register(7'h01, 16'h0003, "enables after the test");
        write_register(7'h01, 16'h0000);
        start_test(16'h0100, 1'b1, "start after the test");

        // events open the control gate but load neither CONTROL nor IRQ_ENABLE
        write_register(7'h01, 16'h0003);
        write_register(7'h03, 16'h2100);
        pulse(a_overflow);
        pulse(frame_start);
        pulse(bist_finished);
        expect_register(7'h01, 16'h0003, "CONTROL across sticky events");
        expect_register(7'h03, 16'h2100, "IRQ_ENABLE across sticky events");
        write_register(7'h01, 16'h0000);
        write_register(7'h03, 16'h0000);
        write_register(7'h02, 16'h7F00);
        expect_register(7'h02, 16'h0007, "sticky cleared at the end");

        // registers written whole hold through all later traffic
        expect_register(7'h0C, 16'h1234, "PILOT_INC_1 at the end");
        expect_register(7'h0D, 16'hFEDC, "PILOT_INC_2 at the end");
        for (int k = 0; k < N_TAPS; k++) begin
            if (a_coefficients[10*k +: 10] !== a_model[k] || b_coefficients[10*k +: 10] !== b_model[k]) begin
                fail($sformatf("coefficient bus tap %0d at the end", k));
            end
        end

        if (errors == 0) begin
            $display("register_file_tb N_TAPS=%0d", N_TAPS);
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL register_file_tb N_TAPS=%0d: %0d errors", N_TAPS, errors);
        end
        $finish;
    end

    initial begin
        #(5ms);
        $error("BENCH FAIL register_file_tb: watchdog");
        $finish;
    end

endmodule
