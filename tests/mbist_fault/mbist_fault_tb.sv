`timescale 1ns / 1ps

module mbist_fault_tb;

    localparam realtime PERIOD = 7.273;
    localparam int LIMIT_CYCLES = 12000;

    logic clk = 1'b0;
    logic rst_n;
    logic start;

    always #(PERIOD / 2.0) clk = ~clk;

    // controller
    logic       busy;
    logic       done;
    logic       fail;
    logic [9:0] result;
    logic       finished;
    logic       clock_enable;
    logic       bist_enable;
    logic       bist_write;
    logic       bist_read;
    logic [7:0] bist_address;
    logic       bist_invert;
    logic       bist_checker;
    logic       bist_clear;
    logic       bist_finish;
    logic       macro_fail;

    mbist_controller u_mbist (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (start),
        .busy        (busy),
        .done        (done),
        .fail        (fail),
        .result      (result),
        .finished    (finished),
        .clock_enable(clock_enable),
        .bist_enable (bist_enable),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_address(bist_address),
        .bist_invert (bist_invert),
        .bist_checker(bist_checker),
        .bist_clear  (bist_clear),
        .bist_finish (bist_finish),
        .fail_flags  ({9'd0, macro_fail})
    );

    // gated self-test clock branch
    logic bist_clk;

    clock_gate u_bist_clock_gate (
        .clk      (clk),
        .enable   (clock_enable),
        .test_mode(1'b0),
        .gated_clk(bist_clk)
    );

    // broadcast stage of the track buffer
    logic       enable_q;
    logic       write_q;
    logic       read_q;
    logic [7:0] address_q;
    logic       invert_q;
    logic       checker_q;
    logic       clear_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            write_q <= 1'b0;
            read_q <= 1'b0;
            address_q <= 8'h00;
            invert_q <= 1'b0;
            checker_q <= 1'b0;
            clear_q <= 1'b0;
        end else begin
            enable_q <= bist_enable;
            write_q <= bist_write;
            read_q <= bist_read;
            address_q <= bist_address;
            invert_q <= bist_invert;
            checker_q <= bist_checker;
            clear_q <= bist_clear;
        end
    end

    logic [31:0] read_data;

    sram_256x32 u_track (
        .clk         (clk),
        .bist_clk    (bist_clk),
        .rst_n       (rst_n),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .request     (1'b0),
        .write       (1'b0),
        .address     (8'h00),
        .write_data  (32'h0000_0000),
        .read_data   (read_data),
        .bist_enable (enable_q),
        .bist_write  (write_q),
        .bist_read   (read_q),
        .bist_address(address_q),
        .bist_invert (invert_q),
        .bist_checker(checker_q),
        .bist_clear  (clear_q),
        .bist_fail   (macro_fail)
    );

    // the read that raised the flag, five cycles ahead of it (broadcast stage,
    // wrapper input register, macro, capture register, compare)
    localparam int READ_TO_FLAG = 5;

    int         cycle = 0;
    int         accesses = 0;
    int         fail_cycle = -1;
    logic       fail_last = 1'b0;
    int         access_index [int];
    logic [7:0] access_address [int];
    logic       access_read [int];

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (bist_read || bist_write) begin
            access_index[cycle] = accesses;
            access_address[cycle] = bist_address;
            access_read[cycle] = bist_read;
            accesses <= accesses + 1;
        end
        if (macro_fail && !fail_last && fail_cycle < 0) begin
            fail_cycle = cycle;
        end
        fail_last <= macro_fail;
    end

    string      setting = "";
    string      fault = "none";
    logic [7:0] fault_address = 8'h00;
    logic [7:0] victim_address = 8'h00;
    int         errors = 0;

    // the words of the fault named by +macro_fault0, which the fault model checks in full
    task automatic read_fault();
        string fields [$];
        int    first;

        void'($value$plusargs("macro_fault0=%s", setting));
        first = 0;
        for (int i = 0; i <= setting.len(); i++) begin
            if (i == setting.len() || setting[i] == ":") begin
                fields.push_back((i > first) ? setting.substr(first, i - 1) : "");
                first = i + 1;
            end
        end
        if (fields.size() >= 2) begin
            fault = fields[1];
        end
        if (fields.size() >= 3) begin
            fault_address = 8'(fields[2].atohex());
            victim_address = fault_address;
        end
        if (fault == "coupling" && fields.size() >= 5) begin
            victim_address = 8'(fields[4].atohex());
        end
        if (fault == "address" && fields.size() >= 4) begin
            victim_address = 8'(fields[3].atohex());
        end
    endtask

    task automatic run_test(input string what);
        int start_cycle;
        logic expect_fail;
        expect_fail = (fault != "none");
        @(posedge clk);
        #(1.0);
        start = 1'b1;
        start_cycle = cycle;
        @(posedge clk);
        #(1.0);
        start = 1'b0;
        while (!done && cycle < start_cycle + LIMIT_CYCLES) begin
            @(posedge clk);
            #(1.0);
        end
        if (!done) begin
            $display("ERROR %s: not done after %0d cycles", what, LIMIT_CYCLES);
            errors++;
            return;
        end
        $display("%s: fault %s, %0d cycles, result 0x%03h, fail %0b", what, fault, cycle - start_cycle, result, fail);
        if (fail_cycle >= 0) begin
            int read_cycle;
            read_cycle = fail_cycle - READ_TO_FLAG;
            if (!access_read.exists(read_cycle) || !access_read[read_cycle]) begin
                $display("ERROR %s: flag raised with no read %0d cycles before it", what, READ_TO_FLAG);
                errors++;
            end else begin
                $display("%s: found by access %0d, a read of word 0x%02h", what,
                         access_index[read_cycle], access_address[read_cycle]);
                if (access_address[read_cycle] != fault_address && access_address[read_cycle] != victim_address) begin
                    $display("ERROR %s: the faulty words are 0x%02h and 0x%02h", what, fault_address, victim_address);
                    errors++;
                end
            end
        end
        if (fail !== expect_fail || result !== {9'd0, expect_fail}) begin
            $display("ERROR %s: result 0x%03h fail %0b, expected fail %0b", what, result, fail, expect_fail);
            errors++;
        end
        if (accesses != 5120) begin
            $display("ERROR %s: %0d accesses", what, accesses);
            errors++;
        end
    endtask

    initial begin
        read_fault();
        rst_n = 1'b0;
        start = 1'b0;
        #(20.0);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);

        run_test("first test");

        // the flag is cleared by the next start and the fault found again
        fail_cycle = -1;
        accesses = 0;
        access_index.delete();
        access_address.delete();
        access_read.delete();
        repeat (20) @(posedge clk);
        run_test("second test");

        if (errors == 0) begin
            $display("mbist_fault_tb fault=%s", fault);
            $display("BENCH PASS");
        end else begin
            $error("BENCH FAIL mbist_fault_tb fault=%s: %0d errors", fault, errors);
        end
        $finish;
    end

    initial begin
        #(1ms);
        $error("BENCH FAIL mbist_fault_tb: watchdog");
        $finish;
    end

endmodule
