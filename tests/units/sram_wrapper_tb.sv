`timescale 1ns / 1ps

module sram_wrapper_tb #(
    parameter int WIDTH = 32
);

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic bist_clk;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;

    always #3.6365 clk = ~clk;
    assign bist_clk = clk;

    logic             request = 1'b0;
    logic             write = 1'b0;
    logic [7:0]       address = 8'd0;
    logic [WIDTH-1:0] write_data = '0;
    logic [WIDTH-1:0] read_data;
    logic             bist_enable = 1'b0;
    logic             bist_write = 1'b0;
    logic             bist_read = 1'b0;
    logic [7:0]       bist_address = 8'd0;
    logic             bist_invert = 1'b0;
    logic             bist_checker = 1'b0;
    logic             bist_clear = 1'b0;
    logic             bist_fail;

    if (WIDTH == 32) begin : g_wrapper
        sram_256x32 dut (.*);
    end else begin : g_wrapper
        sram_256x16 dut (.*);
    end

    // macro pins
    logic             macro_enable;
    logic             macro_write;
    logic             macro_read;
    logic [7:0]       macro_address;
    logic [WIDTH-1:0] macro_data;
    logic             macro_bist_select;
    logic             macro_bist_enable;
    logic             macro_bist_write;
    logic [7:0]       macro_bist_address;

    assign macro_enable = g_wrapper.dut.u_macro.A_MEN;
    assign macro_write = g_wrapper.dut.u_macro.A_WEN;
    assign macro_read = g_wrapper.dut.u_macro.A_REN;
    assign macro_address = g_wrapper.dut.u_macro.A_ADDR;
    assign macro_data = g_wrapper.dut.u_macro.A_DIN;
    assign macro_bist_select = g_wrapper.dut.u_macro.A_BIST_EN;
    assign macro_bist_enable = g_wrapper.dut.u_macro.A_BIST_MEN;
    assign macro_bist_write = g_wrapper.dut.u_macro.A_BIST_WEN;
    assign macro_bist_address = g_wrapper.dut.u_macro.A_BIST_ADDR;

    // checks, the first few messages of each kind of cycle check printed
    localparam int KINDS = 9;
    localparam int SHOWN = 10;

    localparam int IDLE_ENABLE = 0;
    localparam int ACCESS = 1;
    localparam int GUARD = 2;
    localparam int IDLE_BIST = 3;
    localparam int BIST_ACCESS = 4;
    localparam int LAG = 5;
    localparam int READ_DATA = 6;
    localparam int WRITES = 7;
    localparam int DIRECTED = 8;

    function automatic string kind_name(input int kind);
        case (kind)
            IDLE_ENABLE: return "A_MEN after an idle cycle";
            ACCESS: return "functional access";
            GUARD: return "enables beside an A_BIST_EN change";
            IDLE_BIST: return "A_BIST_MEN after a cycle without a self-test request";
            BIST_ACCESS: return "self-test access";
            LAG: return "A_BIST_EN lag";
            READ_DATA: return "read data";
            WRITES: return "writes per word";
            default: return "directed";
        endcase
    endfunction

    function automatic string access_name(input bit is_write);
        return is_write ? "write" : "read";
    endfunction

    int passed = 0;
    int failed = 0;
    int errors [KINDS];

    task automatic check(input int kind, input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            errors[kind]++;
            if (kind == DIRECTED || errors[kind] <= SHOWN) begin
                $display("FAIL at %0t: %s: %s", $time, kind_name(kind), what);
            end
        end
    endtask

    // reference memory
    logic [WIDTH-1:0] reference [256];
    bit               known [256];
    bit               pattern_valid [256];
    logic [1:0]       pattern [256];
    int               expected_writes [256];
    int               macro_writes [256];
    int               requests = 0;
    int               expected_accesses = 0;
    int               macro_accesses = 0;
    int               strobes = 0;
    int               expected_bist_accesses = 0;
    int               macro_bist_accesses = 0;
    int               guard_edges = 0;
    int               reads_compared = 0;

    // inputs of the last three cycles
    int               cycle_number = 0;
    logic             last_request = 1'b0;
    logic             last_write;
    logic [7:0]       last_address;
    logic [WIDTH-1:0] last_data;
    logic             last_strobe = 1'b0;
    logic             last_bist_write;
    logic [7:0]       last_bist_address;
    logic [1:0]       last_pattern;
    logic [2:0]       enable_history = 3'b000;

    // read data due in the capture register, by cycle
    bit               read_due [4];
    logic [WIDTH-1:0] read_expected [4];
    logic [7:0]       read_address [4];

    // monitor: each rising edge closes a cycle, and the macro takes the pins
    // of that cycle at this edge
    always @(posedge clk) begin
        bit   guard;
        bit   select;
        int   slot;

        if (rst_n) begin
            cycle_number++;
            slot = cycle_number % 4;

            if (read_due[slot]) begin
                check(READ_DATA, read_data === read_expected[slot],
                      $sformatf("word %0d read %h, expected %h", read_address[slot], read_data, read_expected[slot]));
                reads_compared++;
                read_due[slot] = 1'b0;
            end

            // A_BIST_EN is the enable of two cycles back, and the edges on
            // either side of its change take no access
            select = enable_history[1];
            guard = (enable_history[2] != enable_history[1]) | (enable_history[1] != enable_history[0]);
            check(LAG, macro_bist_select === select,
                  $sformatf("A_BIST_EN %b, self-test enable two cycles back %b", macro_bist_select, select));
            if (guard) begin
                guard_edges++;
                check(GUARD, macro_enable === 1'b0 && macro_bist_enable === 1'b0,
                      $sformatf("A_MEN %b A_BIST_MEN %b at an edge beside an A_BIST_EN change",
                                macro_enable, macro_bist_enable));
            end

            // functional port
            if (last_request) begin
                requests++;
            end
            if (!last_request && !guard) begin
                check(IDLE_ENABLE, macro_enable === 1'b0, "A_MEN high after a cycle without a request");
            end
            if (last_request && !guard && !select) begin
                expected_accesses++;
                check(ACCESS, macro_enable === 1'b1 && macro_write === last_write && macro_address === last_address
                              && (last_write ? macro_data === last_data : macro_read === 1'b1),
                      $sformatf("%s of word %0d: A_MEN %b A_WEN %b A_REN %b A_ADDR %0d A_DIN %h",
                                access_name(last_write), last_address, macro_enable, macro_write,
                                macro_read, macro_address, macro_data));
                if (last_write) begin
                    reference[last_address] = last_data;
                    known[last_address] = 1'b1;
                    pattern_valid[last_address] = 1'b0;
                    expected_writes[last_address]++;
                end else begin
                    slot = (cycle_number + 2) % 4;
                    read_due[slot] = known[last_address];
                    read_expected[slot] = reference[last_address];
                    read_address[slot] = last_address;
                end
            end
            if (macro_enable === 1'b1 && macro_bist_select === 1'b0) begin
                macro_accesses++;
                if (macro_write === 1'b1) begin
                    macro_writes[macro_address]++;
                end
            end

            // self-test port
            if (last_strobe) begin
                strobes++;
            end
            if (!last_strobe && !guard) begin
                check(IDLE_BIST, macro_bist_enable === 1'b0, "A_BIST_MEN high after a cycle without a self-test request");
            end
            if (last_strobe && !guard && select) begin
                expected_bist_accesses++;
                check(BIST_ACCESS, macro_bist_enable === 1'b1 && macro_bist_write === last_bist_write
                                   && macro_bist_address === last_bist_address,
                      $sformatf("self-test %s of word %0d: A_BIST_MEN %b A_BIST_WEN %b A_BIST_ADDR %0d",
                                access_name(last_bist_write), last_bist_address, macro_bist_enable,
                                macro_bist_write, macro_bist_address));
                if (last_bist_write) begin
                    known[last_bist_address] = 1'b0;
                    pattern_valid[last_bist_address] = 1'b1;
                    pattern[last_bist_address] = last_pattern;
                end
            end
            if (macro_bist_enable === 1'b1 && macro_bist_select === 1'b1) begin
                macro_bist_accesses++;
            end
        end

        last_request = request;
        last_write = write;
        last_address = address;
        last_data = write_data;
        last_strobe = bist_write | bist_read;
        last_bist_write = bist_write;
        last_bist_address = bist_address;
        last_pattern = {bist_invert, bist_checker};
        enable_history = {enable_history[1:0], bist_enable};
    end

    // drivers, applied at the falling edge
    // idle cycles carry a random address, data and self-test pattern, so that
    // an access repeated in an idle cycle lands on another word
    task automatic cycle();
        @(negedge clk);
        request = 1'b0;
        write = 1'($urandom());
        address = 8'($urandom());
        write_data = WIDTH'($urandom());
        bist_write = 1'b0;
        bist_read = 1'b0;
        bist_address = 8'($urandom());
        bist_invert = 1'($urandom());
        bist_checker = 1'($urandom());
        bist_clear = 1'b0;
    endtask

    task automatic idle(input int count);
        repeat (count) cycle();
    endtask

    task automatic put(input bit is_write, input int word);
        request = 1'b1;
        write = is_write;
        address = 8'(word);
    endtask

    task automatic write_word(input int word);
        cycle();
        put(1'b1, word);
    endtask

    task automatic read_word(input int word);
        cycle();
        put(1'b0, word);
    endtask

    // one cycle of random traffic, idle about one cycle in three
    task automatic random_cycle();
        int choice;

        cycle();
        choice = $urandom_range(5);
        if (choice >= 2) begin
            put(choice >= 4, $urandom_range(255));
        end
    endtask

    // runs of one kind, from one cycle to eight
    task automatic random_stream(input int runs);
        int kind;
        int length;

        for (int run = 0; run < runs; run++) begin
            kind = $urandom_range(3);
            length = 1 + $urandom_range(7);
            for (int step = 0; step < length; step++) begin
                case (kind)
                    0: idle(1);
                    1: read_word($urandom_range(255));
                    2: write_word($urandom_range(255));
                    default: random_cycle();
                endcase
            end
        end
    endtask

    task automatic strobe(input bit is_write, input int word, input logic [1:0] kind);
        bist_write = is_write;
        bist_read = ~is_write;
        bist_address = 8'(word);
        {bist_invert, bist_checker} = kind;
    endtask

    task automatic wait_flag(input bit value, input string what);
        idle(6);
        check(DIRECTED, bist_fail === value, $sformatf("%s: bist_fail %b", what, bist_fail));
    endtask

    // self-test port enabled and disabled with traffic on both ports around
    // the changes
    task automatic self_test_phase(input int phase);
        logic [1:0] kind;
        int         written [$];
        int         word;

        kind = 2'(phase);
        random_stream(3);

        for (int step = 0; step < 4; step++) begin
            random_cycle();
            if (step == 0) begin
                bist_enable = 1'b1;
            end
            if ($urandom_range(1) == 1) begin
                strobe(1'b1, $urandom_range(255), kind);
            end
        end

        for (int step = 0; step < 48; step++) begin
            cycle();
            if ($urandom_range(3) != 0) begin
                strobe(1'b1, $urandom_range(255), kind);
            end
            if (phase % 2 == 1 && $urandom_range(7) == 0) begin
                put(1'($urandom()), $urandom_range(255));
            end
        end
        idle(4);

        for (int word = 0; word < 256; word++) begin
            if (pattern_valid[word] && pattern[word] == kind) begin
                written.push_back(word);
            end
        end
        check(DIRECTED, written.size() > 10, $sformatf("phase %0d: %0d words written by the self-test", phase, written.size()));
        foreach (written[index]) begin
            cycle();
            strobe(1'b0, written[index], kind);
            if ($urandom_range(3) == 0) begin
                idle(1);
            end
        end
        wait_flag(1'b0, $sformatf("phase %0d: self-test reads match", phase));

        // a read against the other background must be compared and fail
        if (phase % 2 == 0 && written.size() > 0) begin
            cycle();
            strobe(1'b0, written[0], kind ^ 2'b10);
            wait_flag(1'b1, $sformatf("phase %0d: read against the wrong background", phase));
            cycle();
            bist_clear = 1'b1;
            wait_flag(1'b0, $sformatf("phase %0d: clear", phase));
        end

        for (int step = 0; step < 6; step++) begin
            random_cycle();
            if (step < 4 && written.size() > 0) begin
                strobe(1'b0, written[$urandom_range(written.size() - 1)], kind);
            end
            if (step == 2) begin
                bist_enable = 1'b0;
            end
        end
        wait_flag(1'b0, $sformatf("phase %0d: reads beside the fall", phase));
        random_stream(3);
    endtask

    initial begin
        for (int word = 0; word < 256; word++) begin
            known[word] = 1'b0;
            pattern_valid[word] = 1'b0;
            expected_writes[word] = 0;
            macro_writes[word] = 0;
        end
        for (int kind = 0; kind < KINDS; kind++) begin
            errors[kind] = 0;
        end
        for (int slot = 0; slot < 4; slot++) begin
            read_due[slot] = 1'b0;
        end

        idle(3);
        rst_n = 1'b1;
        idle(4);

        // every word written back to back
        for (int word = 0; word < 256; word++) begin
            write_word(word);
        end
        idle(3);

        // single accesses with idle after them
        write_word(17);
        idle(6);
        read_word(17);
        idle(6);
        read_word(18);
        idle(1);
        write_word(18);
        idle(1);
        read_word(18);
        idle(8);

        // back-to-back runs, then idle
        for (int word = 40; word < 48; word++) begin
            read_word(word);
        end
        idle(5);
        for (int word = 40; word < 48; word++) begin
            write_word(word);
        end
        idle(5);
        for (int word = 40; word < 48; word++) begin
            read_word(word);
        end
        idle(5);

        // read after write and write after read of one word
        for (int step = 0; step < 16; step++) begin
            write_word(60 + step % 3);
            read_word(60 + step % 3);
        end
        idle(3);
        for (int step = 0; step < 16; step++) begin
            read_word(90);
            write_word(90);
        end
        read_word(90);
        idle(5);

        // every other cycle
        for (int step = 0; step < 32; step++) begin
            if (step % 4 == 3) begin
                write_word(step);
            end else begin
                read_word(step);
            end
            idle(1);
        end
        idle(4);

        random_stream(600);
        idle(4);

        for (int phase = 0; phase < 8; phase++) begin
            self_test_phase(phase);
        end

        // a last read, then idle
        random_stream(300);
        read_word($urandom_range(255));
        idle(12);

        check(DIRECTED, macro_accesses == expected_accesses,
              $sformatf("%0d macro accesses for %0d requests taken (%0d requests in all)",
                        macro_accesses, expected_accesses, requests));
        check(DIRECTED, macro_bist_accesses == expected_bist_accesses,
              $sformatf("%0d self-test macro accesses for %0d requests taken (%0d requests in all)",
                        macro_bist_accesses, expected_bist_accesses, strobes));
        for (int word = 0; word < 256; word++) begin
            check(WRITES, macro_writes[word] == expected_writes[word],
                  $sformatf("word %0d written %0d times, requested %0d", word, macro_writes[word], expected_writes[word]));
        end
        check(DIRECTED, reads_compared > 1000 && guard_edges == 32,
              $sformatf("%0d reads compared, %0d guarded edges", reads_compared, guard_edges));

        $display("%0d requests, %0d taken by the macro; %0d self-test requests, %0d taken; %0d reads compared",
                 requests, expected_accesses, strobes, expected_bist_accesses, reads_compared);
        for (int kind = 0; kind < KINDS; kind++) begin
            if (errors[kind] > 0) begin
                $display("%s: %0d errors", kind_name(kind), errors[kind]);
            end
        end
        $display("sram_wrapper %0d bits: %0d passed, %0d failed", WIDTH, passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "sram_wrapper bench failed");
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
    end

endmodule
