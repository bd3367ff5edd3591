`timescale 1ns / 1ps

module block_writer_tb;

    logic core_clk = 1'b0;
    logic rst_n = 1'b0;

    always #3.6365 core_clk = ~core_clk;

    logic        channel_clk;
    logic        enable = 1'b0;
    logic        soft_reset = 1'b0;
    logic        in_marker = 1'b0;
    logic        in_sync = 1'b0;
    logic        in_byte_valid = 1'b0;
    logic [7:0]  in_byte = 8'd0;
    logic        in_violation = 1'b0;
    logic        running;
    logic        pipeline_clear;
    logic        clock_enable;
    logic        idle;
    logic        block_good;
    logic        block_bad;
    logic        code_violation;
    logic        writer_switch;
    logic        writer_release;
    logic        writer_owned;
    logic        payload_write;
    logic [5:0]  payload_block;
    logic [2:0]  payload_word;
    logic [31:0] payload_data;
    logic        block_open;
    logic        block_close;
    logic [5:0]  block_address;
    logic [7:0]  block_aux;

    clock_gate u_gate (
        .clk      (core_clk),
        .enable   (clock_enable),
        .test_mode(1'b0),
        .gated_clk(channel_clk)
    );

    block_writer dut (.*);

    // checks
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL at %0t: %s", $time, what);
        end
    endtask

    // framer model on the gated clock
    // events reach the writer for two cycles after running falls, as they
    // would from the channel pipeline, and are dropped while it is stopped
    localparam logic [1:0] EVENT_BYTE = 2'd0;
    localparam logic [1:0] EVENT_SYNC = 2'd1;
    localparam logic [1:0] EVENT_MARKER = 2'd2;

    typedef struct packed {
        logic [1:0] kind;
        logic [7:0] value;
        logic       violation;
        logic [7:0] gap;
    } framer_event_t;

    framer_event_t events [$];
    int            gap_left = 0;
    logic [1:0]    running_late = 2'b00;
    int            channel_edges = 0;
    int            event_gap = 9;

    always @(posedge core_clk) begin
        running_late <= {running_late[0], running};
    end

    // an event left in the framer registers when the gate closes would be taken again later
    int frozen_events = 0;

    always @(posedge core_clk) begin
        if (rst_n && !clock_enable && (in_marker || in_sync || in_byte_valid)) begin
            frozen_events++;
        end
    end

    always @(posedge channel_clk) begin
        framer_event_t next;
        channel_edges++;
        in_marker <= 1'b0;
        in_sync <= 1'b0;
        in_byte_valid <= 1'b0;
        in_violation <= 1'b0;
        if (gap_left > 0) begin
            gap_left--;
        end else if (events.size() > 0) begin
            next = events.pop_front();
            gap_left = int'(next.gap);
            if (running_late[1]) begin
                in_marker <= (next.kind == EVENT_MARKER);
                in_sync <= (next.kind == EVENT_SYNC);
                in_byte_valid <= (next.kind == EVENT_BYTE);
                in_byte <= next.value;
                in_violation <= next.violation;
            end
        end
    end

    // track buffer model
    bit grant_halves = 1'b1;
    logic owned = 1'b0;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            owned <= 1'b0;
        end else if (writer_release) begin
            owned <= 1'b0;
        end else if (writer_switch) begin
            owned <= grant_halves;
        end
    end

    assign writer_owned = owned;

    // expected buffer traffic
    localparam logic [1:0] EXPECT_OPEN = 2'd0;
    localparam logic [1:0] EXPECT_CLOSE = 2'd1;
    localparam logic [1:0] EXPECT_SWITCH = 2'd2;
    localparam logic [1:0] EXPECT_RELEASE = 2'd3;

    typedef struct packed {
        logic [1:0]   kind;
        logic [5:0]   address;
        logic [7:0]   aux;
        logic [255:0] words;
    } transfer_t;

    transfer_t expected [$];
    int good_count = 0;
    int bad_count = 0;
    int violation_count = 0;
    int expected_good = 0;
    int expected_bad = 0;
    int expected_violations = 0;
    logic [255:0] collected;
    logic [7:0]   written;
    logic [5:0]   open_address;

    function automatic string kind_name(input logic [1:0] kind);
        case (kind)
            EXPECT_OPEN: return "open";
            EXPECT_CLOSE: return "close";
            EXPECT_SWITCH: return "switch";
            default: return "release";
        endcase
    endfunction

    task automatic observe(input logic [1:0] kind, input logic [5:0] address, input logic [7:0] aux);
        transfer_t next;
        if (expected.size() == 0) begin
            check(1'b0, $sformatf("unexpected %s of block %0d", kind_name(kind), address));
            return;
        end
        next = expected.pop_front();
        check(next.kind == kind, $sformatf("%s seen where %s of block %0d was expected", kind_name(kind), kind_name(next.kind), next.address));
        if (kind == EXPECT_OPEN || kind == EXPECT_CLOSE) begin
            check(next.address == address, $sformatf("%s of block %0d, expected %0d", kind_name(kind), address, next.address));
        end
        if (kind == EXPECT_CLOSE) begin
            check(next.aux == aux, $sformatf("close of block %0d with aux %h, expected %h", address, aux, next.aux));
            check(written == 8'hff, $sformatf("close of block %0d after words %b", address, written));
            check(collected == next.words, $sformatf("payload of block %0d differs", address));
        end
    endtask

    always @(posedge core_clk) begin
        if (rst_n) begin
            if (writer_switch) begin
                observe(EXPECT_SWITCH, 6'd0, 8'd0);
            end
            if (writer_release) begin
                observe(EXPECT_RELEASE, 6'd0, 8'd0);
            end
            if (block_open) begin
                check(writer_owned, "block opened without a half");
                observe(EXPECT_OPEN, block_address, 8'd0);
                open_address = block_address;
                written = 8'h00;
            end
            if (payload_write) begin
                check(writer_owned, "payload written without a half");
                check(payload_block == open_address, $sformatf("payload for block %0d inside block %0d", payload_block, open_address));
                written[payload_word] = 1'b1;
                collected[32*payload_word +: 32] = payload_data;
            end
            if (block_close) begin
                check(writer_owned, "block closed without a half");
                observe(EXPECT_CLOSE, block_address, block_aux);
            end
            good_count += int'(block_good);
            bad_count += int'(block_bad);
            violation_count += int'(code_violation);
        end
    end

    // recording side
    function automatic logic [7:0] scrambler_step(input logic [7:0] state);
        logic [7:0] next;
        next = state;
        for (int bit_step = 0; bit_step < 8; bit_step++) begin
            next = {next[6:0], next[7] ^ next[5] ^ next[4] ^ next[3]};
        end
        return next;
    endfunction

    task automatic send(input logic [1:0] kind, input logic [7:0] value, input bit violation);
        framer_event_t next;
        next.kind = kind;
        next.value = value;
        next.violation = violation;
        next.gap = (event_gap < 0) ? 8'($urandom_range(0, 12)) : 8'(event_gap);
        events.push_back(next);
        if (violation) begin
            expected_violations++;
        end
    endtask

    task automatic marker();
        transfer_t next;
        send(EVENT_MARKER, 8'd0, 1'b0);
        next = '0;
        next.kind = EXPECT_SWITCH;
        expected.push_back(next);
    endtask

    // one block; violation_at counts code words after the comma (0 to 34), cut_at stops it early
    task automatic block(input logic [7:0] address, input logic [7:0] aux, input bit parity_error,
                         input int violation_at, input int second_violation_at, input int cut_at,
                         input bit expect_open);
        logic [255:0] payload;
        logic [7:0]   state;
        logic [7:0]   parity;
        transfer_t    next;
        bit           header_good;
        bit           whole;

        for (int word = 0; word < 8; word++) begin
            payload[32*word +: 32] = $urandom();
        end
        parity = address ^ aux ^ (parity_error ? 8'h10 : 8'h00);
        header_good = (address < 8'd64) && !parity_error && (violation_at > 2 || violation_at < 0);
        whole = header_good && violation_at < 0 && cut_at < 0;

        send(EVENT_SYNC, 8'd0, 1'b0);
        send(EVENT_BYTE, address, violation_at == 0 || second_violation_at == 0);
        if (cut_at != 1) begin
            send(EVENT_BYTE, aux, violation_at == 1 || second_violation_at == 1);
        end
        if (cut_at != 1 && cut_at != 2) begin
            send(EVENT_BYTE, parity, violation_at == 2 || second_violation_at == 2);
        end

        state = {2'b10, address[5:0]};
        for (int index = 0; index < 32; index++) begin
            if (cut_at >= 0 && index + 3 >= cut_at) begin
                break;
            end
            send(EVENT_BYTE, payload[8*index +: 8] ^ state,
                 violation_at == index + 3 || second_violation_at == index + 3);
            state = scrambler_step(state);
        end

        if (!header_good && (cut_at < 0 || cut_at > 2)) begin
            expected_bad++;
        end
        if (header_good && expect_open && (cut_at < 0 || cut_at > 2)) begin
            next = '0;
            next.kind = EXPECT_OPEN;
            next.address = address[5:0];
            expected.push_back(next);
            if (violation_at >= 0) begin
                expected_bad++;
            end
            if (whole) begin
                next.kind = EXPECT_CLOSE;
                next.aux = aux;
                next.words = payload;
                expected.push_back(next);
                expected_good++;
            end
        end
    endtask

    task automatic good_block(input int address);
        block(8'(address), 8'($urandom()), 1'b0, -1, -1, -1, 1'b1);
    endtask

    task automatic cycles(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic drain_events();
        while (events.size() > 0 || gap_left > 0) begin
            @(negedge core_clk);
        end
        cycles(4);
    endtask

    task automatic check_traffic(input string what);
        drain_events();
        check(expected.size() == 0, $sformatf("%s: %0d transfers missing", what, expected.size()));
        check(good_count == expected_good, $sformatf("%s: %0d good blocks, expected %0d", what, good_count, expected_good));
        check(bad_count == expected_bad, $sformatf("%s: %0d bad blocks, expected %0d", what, bad_count, expected_bad));
        check(violation_count == expected_violations,
              $sformatf("%s: %0d violations, expected %0d", what, violation_count, expected_violations));
        expected.delete();
    endtask

    task automatic wait_idle(input string what);
        int waited;
        waited = 0;
        while (!idle && waited < 20) begin
            @(negedge core_clk);
            waited++;
        end
        check(waited <= 7, $sformatf("%s: idle %0d cycles after running fell", what, waited));
    endtask

    initial begin
        int edges_before;
        transfer_t next;

        cycles(3);
        rst_n = 1'b1;
        cycles(3);

        // stopped after reset
        check(idle && !running && !clock_enable, "stopped and idle after reset");
        edges_before = channel_edges;
        cycles(5);
        check(channel_edges == edges_before, "no channel clock while stopped");

        // enable, then blocks before the first marker are dropped
        enable = 1'b1;
        cycles(1);
        check(running && clock_enable && !idle, "running one cycle after enable");
        cycles(3);
        block(8'd3, 8'h20, 1'b0, -1, -1, -1, 1'b0);
        block(8'd4, 8'h21, 1'b0, -1, -1, -1, 1'b0);
        check_traffic("before the first marker");

        // marker takes a half, then whole blocks
        marker();
        good_block(5);
        event_gap = 0;
        good_block(6);
        event_gap = -1;
        good_block(7);
        event_gap = 9;
        check_traffic("whole blocks");

        // header rules
        block(8'd64, 8'h11, 1'b0, -1, -1, -1, 1'b1);
        block(8'd200, 8'h11, 1'b0, -1, -1, -1, 1'b1);
        block(8'd9, 8'h33, 1'b1, -1, -1, -1, 1'b1);
        block(8'd10, 8'h44, 1'b0, 0, -1, -1, 1'b1);
        block(8'd11, 8'h55, 1'b0, 1, -1, -1, 1'b1);
        block(8'd12, 8'h66, 1'b0, 2, -1, -1, 1'b1);
        good_block(13);
        check_traffic("header rules");

        // violations in the payload leave the block missing and count it once
        block(8'd14, 8'h77, 1'b0, 13, 23, -1, 1'b1);
        block(8'd15, 8'h88, 1'b0, 34, -1, -1, 1'b1);
        block(8'd16, 8'h99, 1'b0, 3, -1, -1, 1'b1);
        good_block(17);
        check_traffic("payload violations");

        // bytes after the last payload byte are not a block
        good_block(18);
        for (int index = 0; index < 12; index++) begin
            send(EVENT_BYTE, 8'($urandom()), index == 4 || index == 7);
        end
        good_block(19);
        check_traffic("postamble bytes");

        // sync and marker in mid-block
        block(8'd20, 8'h12, 1'b0, -1, -1, 18, 1'b1);
        good_block(21);
        block(8'd22, 8'h13, 1'b0, -1, -1, 30, 1'b1);
        marker();
        good_block(22);
        block(8'd23, 8'h14, 1'b0, -1, -1, 2, 1'b1);
        good_block(24);
        check_traffic("cut blocks");

        // the last copy of an address counts
        good_block(25);
        good_block(25);
        block(8'd25, 8'h15, 1'b0, 20, -1, -1, 1'b1);
        check_traffic("repeated address");

        // every address descrambles with its own seed
        event_gap = 0;
        for (int address = 0; address < 64; address++) begin
            good_block(address);
        end
        event_gap = 9;
        check_traffic("all addresses");

        // no half after an overflow: blocks dropped, not counted bad
        grant_halves = 1'b0;
        marker();
        block(8'd26, 8'h16, 1'b0, -1, -1, -1, 1'b0);
        block(8'd27, 8'h17, 1'b0, -1, -1, -1, 1'b0);
        check_traffic("no half");
        grant_halves = 1'b1;
        marker();
        good_block(28);
        check_traffic("half again");

        // disable in mid-block, with an event in every cycle
        event_gap = 0;
        block(8'd29, 8'h18, 1'b0, -1, -1, -1, 1'b0);
        next = '0;
        next.kind = EXPECT_OPEN;
        next.address = 6'd29;
        expected.push_back(next);
        next.kind = EXPECT_RELEASE;
        expected.push_back(next);
        while (!(payload_write && payload_word == 3'd2)) begin
            @(negedge core_clk);
        end
        enable = 1'b0;
        cycles(1);
        check(!running && writer_release, "release in the cycle after running falls");
        wait_idle("disable");
        cycles(1);
        check(!clock_enable, "gate closes once idle");
        edges_before = channel_edges;
        cycles(20);
        check(channel_edges == edges_before, "no channel clock after a disable");
        events.delete();
        gap_left = 0;
        event_gap = 9;
        check(expected.size() == 0, "disable: open then one release");
        check(good_count == expected_good, "disable: no block closed");
        expected.delete();

        // re-enabled, the writer waits for a marker
        enable = 1'b1;
        cycles(4);
        block(8'd30, 8'h19, 1'b0, -1, -1, -1, 1'b0);
        marker();
        good_block(31);
        check_traffic("after re-enable");

        // soft reset in mid-block
        block(8'd32, 8'h1a, 1'b0, -1, -1, -1, 1'b0);
        next = '0;
        next.kind = EXPECT_OPEN;
        next.address = 6'd32;
        expected.push_back(next);
        next.kind = EXPECT_RELEASE;
        expected.push_back(next);
        while (!(payload_write && payload_word == 3'd4)) begin
            @(negedge core_clk);
        end
        soft_reset = 1'b1;
        cycles(1);
        check(!running && pipeline_clear && clock_enable, "soft reset clears with the clock running");
        wait_idle("soft reset");
        edges_before = channel_edges;
        cycles(10);
        check(channel_edges == edges_before + 10, "channel clock runs through soft reset");
        check(expected.size() == 0, "soft reset: open then one release");
        events.delete();
        gap_left = 0;
        expected.delete();
        soft_reset = 1'b0;
        cycles(1);
        check(running && !pipeline_clear, "running again after soft reset");
        cycles(3);
        marker();
        good_block(33);
        check_traffic("after soft reset");

        check(frozen_events == 0, $sformatf("%0d cycles with a framer event behind a closed gate", frozen_events));

        $display("block_writer: %0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "block_writer bench failed");
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
    end

endmodule
