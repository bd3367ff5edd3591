`timescale 1ns / 1ps

module track_streamer_tb;

    logic core_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic div2_clk;

    always #3.6365 core_clk = ~core_clk;

    // divider as in the clock unit
    logic divider;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            divider <= 1'b0;
        end else begin
            divider <= ~divider;
        end
    end

    assign div2_clk = divider;

    // writer ports of both heads
    logic [1:0]  writer_switch = 2'b00;
    logic [1:0]  writer_owned;
    logic [1:0]  overflow;
    logic [1:0]  payload_write = 2'b00;
    logic [5:0]  payload_block [2];
    logic [2:0]  payload_word [2];
    logic [31:0] payload_data [2];
    logic [1:0]  block_open = 2'b00;
    logic [1:0]  block_close = 2'b00;
    logic [5:0]  block_address [2];
    logic [7:0]  block_aux [2];
    logic [1:0]  handover;
    logic [1:0]  handover_half;
    logic [1:0]  halves_free;

    // streamer side
    logic        stream_head;
    logic        stream_half;
    logic [5:0]  stream_block;
    logic [2:0]  stream_word;
    logic        stream_read;
    logic        stream_table_read;
    logic        stream_release;
    logic [31:0] stream_data [2];
    logic [1:0]  table_grant;
    logic [7:0]  table_aux [2];
    logic [1:0]  block_present;
    logic [7:0]  fmt_data;
    logic        fmt_valid;
    logic        fmt_block_start;
    logic        fmt_ready = 1'b0;
    logic        idle;
    logic [4:0]  bist_fail [2];

    for (genvar head = 0; head < 2; head++) begin : g_head
        track_buffer u_buffer (
            .core_clk       (core_clk),
            .core_rst_n     (core_rst_n),
            .bist_clk       (core_clk),
            .test_mode      (1'b0),
            .scan_en        (1'b0),
            .writer_switch  (writer_switch[head]),
            .writer_release (1'b0),
            .writer_owned   (writer_owned[head]),
            .writer_overflow(overflow[head]),
            .payload_write  (payload_write[head]),
            .payload_block  (payload_block[head]),
            .payload_word   (payload_word[head]),
            .payload_data   (payload_data[head]),
            .block_open     (block_open[head]),
            .block_close    (block_close[head]),
            .block_address  (block_address[head]),
            .block_aux      (block_aux[head]),
            .handover       (handover[head]),
            .handover_half  (handover_half[head]),
            .halves_free    (halves_free[head]),
            .stream_release (stream_release & (stream_head == 1'(head))),
            .stream_read    (stream_read & (stream_head == 1'(head))),
            .stream_half    (stream_half),
            .stream_block   (stream_block),
            .stream_word    (stream_word),
            .stream_data    (stream_data[head]),
            .table_read     (stream_table_read & (stream_head == 1'(head))),
            .table_grant    (table_grant[head]),
            .table_aux      (table_aux[head]),
            .block_present  (block_present[head]),
            .bist_enable    (1'b0),
            .bist_write     (1'b0),
            .bist_read      (1'b0),
            .bist_address   (8'd0),
            .bist_invert    (1'b0),
            .bist_checker   (1'b0),
            .bist_clear     (1'b0),
            .bist_finish    (1'b0),
            .bist_fail      (bist_fail[head])
        );
    end

    track_streamer dut (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .div2_clk         (div2_clk),
        .a_handover       (handover[0]),
        .a_handover_half  (handover_half[0]),
        .b_handover       (handover[1]),
        .b_handover_half  (handover_half[1]),
        .stream_head      (stream_head),
        .stream_half      (stream_half),
        .stream_block     (stream_block),
        .stream_word      (stream_word),
        .stream_read      (stream_read),
        .stream_table_read(stream_table_read),
        .stream_release   (stream_release),
        .a_stream_data    (stream_data[0]),
        .b_stream_data    (stream_data[1]),
        .a_table_grant    (table_grant[0]),
        .b_table_grant    (table_grant[1]),
        .a_table_aux      (table_aux[0]),
        .b_table_aux      (table_aux[1]),
        .a_block_present  (block_present[0]),
        .b_block_present  (block_present[1]),
        .fmt_data         (fmt_data),
        .fmt_valid        (fmt_valid),
        .fmt_block_start  (fmt_block_start),
        .fmt_ready        (fmt_ready),
        .idle             (idle)
    );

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

    // buffer contents as written
    logic [31:0] image [2][2][64][8];
    logic [7:0]  aux_image [2][2][64];
    bit          mark_image [2][2][64];

    // ownership as the writer sees it
    bit owned_model [2];
    bit half_model [2];
    bit last_handed [2];

    // expected bytes, one queue entry per byte
    typedef struct packed {
        logic [7:0] data;
        logic       start;
        logic [7:0] half_id;
    } expected_byte_t;

    typedef struct packed {
        logic       head;
        logic       half;
        logic [7:0] half_id;
    } half_t;

    expected_byte_t expected [$];
    half_t          halves [$];
    int             halves_queued = 0;
    int             releases = 0;
    int             same_cycle_handovers = 0;
    int             refused_table_reads = 0;

    task automatic queue_half(input bit head, input bit half);
        expected_byte_t next;
        half_t          record;
        record.head = head;
        record.half = half;
        record.half_id = 8'(halves_queued);
        halves.push_back(record);
        for (int block = 0; block < 64; block++) begin
            next.half_id = 8'(halves_queued);
            next.start = 1'b1;
            next.data = {~mark_image[head][half][block], head, 6'(block)};
            expected.push_back(next);
            next.start = 1'b0;
            next.data = mark_image[head][half][block] ? aux_image[head][half][block] : 8'h00;
            expected.push_back(next);
            for (int index = 0; index < 32; index++) begin
                next.data = mark_image[head][half][block] ? image[head][half][block][index / 4][8 * (index % 4) +: 8] : 8'h00;
                expected.push_back(next);
            end
        end
        halves_queued++;
    endtask

    always @(posedge core_clk) begin
        if (core_rst_n) begin
            if (handover[0] && handover[1]) begin
                same_cycle_handovers++;
            end
            for (int head = 0; head < 2; head++) begin
                if (handover[head]) begin
                    check(handover_half[head] == last_handed[head], $sformatf("head %0d handed half %0d over", head, handover_half[head]));
                    queue_half(1'(head), handover_half[head]);
                end
            end
            if (stream_table_read && !table_grant[stream_head]) begin
                refused_table_reads++;
            end
            if (stream_release) begin
                int remaining;
                half_t front;
                releases++;
                remaining = 0;
                front = halves.pop_front();
                check(front.head == stream_head && front.half == stream_half,
                      $sformatf("release of head %0d half %0d, expected head %0d half %0d", stream_head, stream_half, front.head, front.half));
                foreach (expected[index]) begin
                    if (expected[index].half_id == front.half_id) begin
                        remaining++;
                    end
                end
                check(remaining <= 2, $sformatf("half released with %0d bytes still to send", remaining));
            end
        end
    end

    // formatter model: samples on fmt_clk and drives fmt_ready just after the edge
    localparam int READY_LOW = 0;
    localparam int READY_HIGH = 1;
    localparam int READY_SWEEP = 2;
    localparam int READY_RANDOM = 3;

    int  ready_mode = READY_LOW;
    int  edge_index = 0;
    int  received = 0;
    int  first_edge = -1;
    int  last_edge = -1;
    int  drop_edge = -1;
    int  raise_edge = -1;
    int  after_drop = 0;
    int  worst_after_drop = 0;
    int  drops = 0;
    int  hold_left = 0;
    bit  resume_pending = 1'b0;
    int  resume_deadline = 0;
    int  block_count = 0;
    int  position = 0;
    bit  dropped_in_block = 1'b0;
    int  sweep_positions [34];
    int  received_in_half = 0;
    int  resumes = 0;

    task automatic drop_ready(input int hold);
        fmt_ready = 1'b0;
        drop_edge = edge_index;
        raise_edge = -1;
        after_drop = 0;
        hold_left = hold;
        resume_pending = 1'b0;
        drops++;
    endtask

    task automatic raise_ready();
        int front_left;
        fmt_ready = 1'b1;
        raise_edge = edge_index;
        front_left = 0;
        foreach (expected[index]) begin
            if (expected[index].half_id == expected[0].half_id) begin
                front_left++;
            end
        end
        resume_pending = (received_in_half > 0) && (front_left > 4);
        resume_deadline = edge_index + 5;
    endtask

    always @(posedge div2_clk) begin
        expected_byte_t front;
        bit got_byte;
        got_byte = fmt_valid;
        edge_index++;
        check(!core_rst_n || !(fmt_block_start && !fmt_valid), "block start without a byte");
        if (fmt_valid) begin
            received++;
            if (first_edge < 0) begin
                first_edge = edge_index;
            end
            last_edge = edge_index;
            if (expected.size() == 0) begin
                check(1'b0, $sformatf("byte %h with none expected", fmt_data));
            end else begin
                front = expected.pop_front();
                check(fmt_data === front.data && fmt_block_start === front.start,
                      $sformatf("byte %0d is %h start %b, expected %h start %b", received, fmt_data, fmt_block_start, front.data, front.start));
                received_in_half = (expected.size() > 0 && expected[0].half_id == front.half_id) ? received_in_half + 1 : 0;
            end
            if (drop_edge >= 0 && edge_index - 1 > drop_edge && (raise_edge < 0 || edge_index - 1 <= raise_edge)) begin
                after_drop++;
                if (after_drop > worst_after_drop) begin
                    worst_after_drop = after_drop;
                end
            end
            if (resume_pending) begin
                resumes++;
            end
            resume_pending = 1'b0;
            if (fmt_block_start) begin
                block_count++;
                position = 0;
                dropped_in_block = 1'b0;
            end else begin
                position++;
            end
        end
        if (resume_pending && edge_index > resume_deadline) begin
            check(1'b0, $sformatf("no byte within four periods of fmt_ready rising at edge %0d", raise_edge));
            resume_pending = 1'b0;
        end

        #1;
        if (!fmt_ready && hold_left > 0) begin
            hold_left--;
        end
        case (ready_mode)
            READY_LOW: begin
                fmt_ready = 1'b0;
            end
            READY_HIGH: begin
                if (!fmt_ready) begin
                    raise_ready();
                end
            end
            READY_SWEEP: begin
                if (fmt_ready && got_byte && !dropped_in_block && position == (7 * block_count) % 34) begin
                    drop_ready(block_count % 5 + 1);
                    dropped_in_block = 1'b1;
                    sweep_positions[position]++;
                end else if (!fmt_ready && hold_left == 0) begin
                    raise_ready();
                end
            end
            default: begin
                if (fmt_ready && $urandom_range(0, 11) == 0) begin
                    drop_ready($urandom_range(1, 8));
                end else if (!fmt_ready && hold_left == 0) begin
                    raise_ready();
                end
            end
        endcase
    end

    // writer side drivers, each head on its own signals
    task automatic cycle(input bit head);
        @(negedge core_clk);
        writer_switch[head] = 1'b0;
        payload_write[head] = 1'b0;
        block_open[head] = 1'b0;
        block_close[head] = 1'b0;
    endtask

    task automatic cycle_both();
        @(negedge core_clk);
        writer_switch = 2'b00;
        payload_write = 2'b00;
        block_open = 2'b00;
        block_close = 2'b00;
    endtask

    task automatic switch_heads(input bit switch_a, input bit switch_b);
        cycle_both();
        for (int head = 0; head < 2; head++) begin
            if ((head == 0) ? switch_a : switch_b) begin
                writer_switch[head] = 1'b1;
                if (owned_model[head]) begin
                    last_handed[head] = half_model[head];
                end
                half_model[head] = ~last_handed[head];
            end
        end
        repeat (3) cycle_both();
        for (int head = 0; head < 2; head++) begin
            if ((head == 0) ? switch_a : switch_b) begin
                owned_model[head] = writer_owned[head];
                if (owned_model[head]) begin
                    for (int block = 0; block < 64; block++) begin
                        mark_image[head][half_model[head]][block] = 1'b0;
                    end
                end
            end
        end
    endtask

    task automatic write_block(input bit head, input int block, input bit close);
        bit half;
        half = half_model[head];
        cycle(head);
        block_open[head] = 1'b1;
        block_address[head] = 6'(block);
        mark_image[head][half][block] = 1'b0;
        for (int word = 0; word < 8; word++) begin
            cycle(head);
            payload_write[head] = 1'b1;
            payload_block[head] = 6'(block);
            payload_word[head] = 3'(word);
            payload_data[head] = $urandom();
            image[head][half][block][word] = payload_data[head];
        end
        if (close) begin
            cycle(head);
            block_close[head] = 1'b1;
            block_address[head] = 6'(block);
            block_aux[head] = 8'($urandom());
            mark_image[head][half][block] = 1'b1;
            aux_image[head][half][block] = block_aux[head];
        end
    endtask

    // skipped blocks keep their marks clear and their old words
    task automatic fill(input bit head, input int seed, input bit every_block);
        check(owned_model[head], $sformatf("head %0d holds a half to fill", head));
        for (int block = 0; block < 64; block++) begin
            if (every_block || (block + seed) % 6 != 2) begin
                write_block(head, block, (block + seed) % 5 != 1);
            end
        end
        cycle(head);
    endtask

    // table writes in half the cycles at random, so that many of the streamer's reads are refused
    task automatic hammer_table(input bit head, input int count);
        bit half;
        half = half_model[head];
        for (int index = 0; index < count; index++) begin
            while ($urandom_range(0, 1) == 0) begin
                cycle(head);
            end
            cycle(head);
            block_close[head] = 1'b1;
            block_address[head] = 6'(index % 64);
            block_aux[head] = 8'($urandom());
            mark_image[head][half][index % 64] = 1'b1;
            aux_image[head][half][index % 64] = block_aux[head];
        end
        cycle(head);
    endtask

    task automatic wait_drained(input string what);
        int waited;
        waited = 0;
        while ((expected.size() > 0 || !idle) && waited < 200000) begin
            @(negedge core_clk);
            waited++;
        end
        check(expected.size() == 0, $sformatf("%s: %0d bytes not sent", what, expected.size()));
        check(idle, $sformatf("%s: idle after the drain", what));
        check(halves.size() == 0, $sformatf("%s: %0d halves not released", what, halves.size()));
    endtask

    initial begin
        int phase_start;
        int phase_edges;
        real cycles_per_byte;

        for (int head = 0; head < 2; head++) begin
            owned_model[head] = 1'b0;
            half_model[head] = 1'b0;
            last_handed[head] = 1'b1;
            payload_block[head] = 6'd0;
            payload_word[head] = 3'd0;
            payload_data[head] = 32'd0;
            block_address[head] = 6'd0;
            block_aux[head] = 8'd0;
        end
        for (int position_index = 0; position_index < 34; position_index++) begin
            sweep_positions[position_index] = 0;
        end

        #1;
        core_rst_n = 1'b0;
        repeat (3) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (3) @(negedge core_clk);
        check(idle === 1'b1 && fmt_valid === 1'b0, "idle and quiet after reset");

        // four halves queued with fmt_ready low, every word written once
        switch_heads(1'b1, 1'b1);
        fill(1'b0, 0, 1'b1);
        switch_heads(1'b1, 1'b0);
        check(!idle, "busy with a half queued");
        fill(1'b1, 1, 1'b1);
        switch_heads(1'b0, 1'b1);
        fill(1'b0, 2, 1'b1);
        fill(1'b1, 3, 1'b1);
        switch_heads(1'b1, 1'b1);
        check(same_cycle_handovers == 1, "both heads handed over in one cycle");
        check(!owned_model[0] && !owned_model[1], "both writers overflow while the streamer holds every half");
        repeat (40) @(negedge core_clk);
        check(received == 0, "no byte while fmt_ready is low");
        check(halves_free == 2'b00, "the streamer holds every half");

        // full drain with fmt_ready high
        phase_start = received;
        ready_mode = READY_HIGH;
        wait_drained("drain at full rate");
        phase_edges = last_edge - first_edge + 1;
        cycles_per_byte = 2.0 * phase_edges / (received - phase_start);
        $display("FIGURE drain_cycles_per_byte %0.4f", cycles_per_byte);
        check(received - phase_start == 4 * 64 * 34, $sformatf("%0d bytes in four halves", received - phase_start));
        check(cycles_per_byte <= 2.0, $sformatf("%0.4f core cycles per byte", cycles_per_byte));
        check(releases == 4 && halves_free == 2'b11, "every half released");

        // fmt_ready dropped once in every block at a sweeping byte position
        ready_mode = READY_SWEEP;
        switch_heads(1'b1, 1'b1);
        fill(1'b0, 4, 1'b0);
        fill(1'b1, 5, 1'b0);
        switch_heads(1'b1, 1'b1);
        fill(1'b0, 6, 1'b0);
        fill(1'b1, 7, 1'b0);
        switch_heads(1'b1, 1'b0);
        repeat (500) @(negedge core_clk);
        switch_heads(1'b0, 1'b1);
        wait_drained("ready sweep");
        for (int position_index = 0; position_index < 34; position_index++) begin
            check(sweep_positions[position_index] > 0, $sformatf("fmt_ready dropped after byte %0d of a block", position_index));
        end

        // random fmt_ready with the table busy under the streamer
        ready_mode = READY_RANDOM;
        switch_heads(1'b1, 1'b1);
        fill(1'b0, 8, 1'b0);
        fill(1'b1, 9, 1'b0);
        switch_heads(1'b1, 1'b1);
        fork
            fill(1'b0, 10, 1'b0);
            hammer_table(1'b1, 8000);
        join
        switch_heads(1'b1, 1'b1);
        wait_drained("random ready");
        check(refused_table_reads > 10, $sformatf("%0d table reads refused and repeated", refused_table_reads));

        check(worst_after_drop <= 3, $sformatf("at most three bytes after fmt_ready falls (%0d)", worst_after_drop));
        check(drops > 300, $sformatf("%0d drops of fmt_ready", drops));
        check(resumes > 300, $sformatf("%0d resumes timed", resumes));
        $display("bytes %0d, halves %0d, drops %0d, resumes %0d, worst bytes after a drop %0d", received, halves_queued, drops, resumes, worst_after_drop);

        $display("track_streamer: %0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "track_streamer bench failed");
        end
        $finish;
    end

    initial begin
        #5ms;
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
    end

endmodule
