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

    task automatic check(input bit condition, input string what, input bit show = 1'b1);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (show) begin
                $display("FAIL at %0t: %s", $time, what);
            end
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
    half_t          switched [$];
    bit             pending_handovers [2][$];
    int             handed = 0;

    localparam int HALF_BYTES = 64 * 34;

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

    int core_cycles = 0;

    always @(posedge core_clk) begin
        core_cycles++;

        // the expected bytes are built in this process alone, because Verilator
        // unrolls the loops of queue_half at every call site
        while (switched.size() > 0) begin
            half_t record;
            record = switched.pop_front();
            queue_half(record.head, record.half);
        end

        if (core_rst_n) begin
            if (handover[0] && handover[1]) begin
                same_cycle_handovers++;
            end
            for (int head = 0; head < 2; head++) begin
                if (handover[head]) begin
                    handed++;
                    if (pending_handovers[head].size() == 0) begin
                        check(1'b0, $sformatf("head %0d handed half %0d over at no head switch", head, handover_half[head]));
                    end else begin
                        bit half;
                        half = pending_handovers[head].pop_front();
                        check(handover_half[head] == half, $sformatf("head %0d handed half %0d over, expected half %0d", head, handover_half[head], half));
                    end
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
    int  mismatch_half = -1;
    int  half_mismatches = 0;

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
        bit match;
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
                match = fmt_data === front.data && fmt_block_start === front.start;

                // a half sent out of order fails most of its 2176 byte checks, so
                // only the first four of each half are shown
                if (!match) begin
                    half_mismatches = (int'(front.half_id) == mismatch_half) ? half_mismatches + 1 : 1;
                    mismatch_half = int'(front.half_id);
                    if (half_mismatches == 5) begin
                        $display("further bytes of half %0d that differ are counted but not shown", front.half_id);
                    end
                end
                check(match, $sformatf("byte %0d is %h start %b, expected %h start %b", received, fmt_data, fmt_block_start, front.data, front.start),
                      half_mismatches <= 4);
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

    // STREAMER_IDLE against the bytes of the halves handed over
    int launched = 0;
    int busy_cycles = 0;
    int idle_cycles = 0;
    int lone_wait = 0;
    int lone_wait_cycles = 0;

    // div2_clk is high in the core cycle after its rising edge, so a byte
    // counted here is the one just launched onto fmt_data
    always @(negedge core_clk) begin
        if (core_rst_n) begin
            if (div2_clk && fmt_valid) begin
                launched++;
            end
            if (launched < HALF_BYTES * handed) begin
                busy_cycles++;
                if (lone_wait > 0) begin
                    lone_wait_cycles++;
                end
                check(!idle, $sformatf("idle with %0d bytes of handed halves not on fmt_data", HALF_BYTES * handed - launched));
            end else if (received == HALF_BYTES * handed) begin
                idle_cycles++;
                check(idle, "idle low with every handed half sent");
            end
            if (lone_wait > 0) begin
                lone_wait--;
            end
            if (handover[0]) begin
                lone_wait = 0;
            end else if (handover[1] && received == HALF_BYTES * handed) begin
                lone_wait = 2;
            end
        end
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

    task automatic raise_switch(input bit head);
        writer_switch[head] = 1'b1;
        if (owned_model[head]) begin
            last_handed[head] = half_model[head];
        end
        half_model[head] = ~last_handed[head];
    endtask

    // offset is the number of core cycles from head A's switch to head B's
    int paired_switches [2][5];
    int last_switch_cycle = 0;

    task automatic wait_spacing();
        while (core_cycles - last_switch_cycle < 4096) begin
            @(negedge core_clk);
        end
    endtask

    task automatic switch_heads(input bit switch_a, input bit switch_b, input int offset = 0);
        bit handing [2];
        int first_slot;
        int last_slot;
        handing[0] = switch_a && owned_model[0];
        handing[1] = switch_b && owned_model[1];

        // both halves of one head switch go out head A first
        for (int head = 0; head < 2; head++) begin
            if (handing[head]) begin
                half_t record;
                record.head = 1'(head);
                record.half = half_model[head];
                switched.push_back(record);
                pending_handovers[head].push_back(half_model[head]);
            end
        end
        if (handing[0] && handing[1]) begin
            paired_switches[ready_mode == READY_LOW][offset + 2]++;
        end

        first_slot = (offset < 0) ? offset : 0;
        last_slot = (offset > 0) ? offset : 0;
        for (int slot = first_slot; slot <= last_slot; slot++) begin
            cycle_both();
            if (switch_a && slot == 0) begin
                raise_switch(1'b0);
            end
            if (switch_b && slot == offset) begin
                raise_switch(1'b1);
            end
        end
        last_switch_cycle = core_cycles;
        repeat (3) cycle_both();
        for (int head = 0; head < 2; head++) begin
            check(pending_handovers[head].size() == 0, $sformatf("head %0d handed its half over", head));
        end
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

    task automatic wait_released(input string what);
        int waited;
        waited = 0;
        while (halves.size() > 0 && waited < 200000) begin
            @(negedge core_clk);
            waited++;
        end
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
        for (int offset_index = 0; offset_index < 5; offset_index++) begin
            paired_switches[0][offset_index] = 0;
            paired_switches[1][offset_index] = 0;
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

        // head B switched up to two cycles either side of head A, fmt_ready high
        ready_mode = READY_HIGH;
        switch_heads(1'b1, 1'b1);
        wait_drained("offsets at full rate, start");

        // the first round switches on an empty streamer, the others at the last release
        for (int round = 0; round < 3; round++) begin
            for (int offset = -2; offset <= 2; offset++) begin
                fork
                    fill(1'b0, 11 + 5 * round + offset, 1'b0);
                    fill(1'b1, 14 + 5 * round + offset, 1'b0);
                join
                if (round == 0) begin
                    wait_drained($sformatf("offset %0d from an empty streamer", offset));
                end else begin
                    wait_released($sformatf("offset %0d behind the last release", offset));
                end
                wait_spacing();
                switch_heads(1'b1, 1'b1, offset);
            end
        end
        wait_drained("offsets at full rate");

        // two head switches held with fmt_ready low, then sent
        for (int index = 0; index < 5; index++) begin
            int offsets [2];
            int held_start;
            offsets[0] = index - 2;
            offsets[1] = (index + 2) % 5 - 2;
            ready_mode = READY_LOW;
            held_start = received;
            for (int pass = 0; pass < 2; pass++) begin
                fork
                    fill(1'b0, 3 * index + 2 * pass, 1'b0);
                    fill(1'b1, 3 * index + 2 * pass + 1, 1'b0);
                join
                wait_spacing();
                switch_heads(1'b1, 1'b1, offsets[pass]);
            end
            check(!owned_model[0] && !owned_model[1], "both writers overflow behind four held halves");
            repeat (40) @(negedge core_clk);
            check(received == held_start, $sformatf("offsets %0d and %0d: no byte while fmt_ready is low", offsets[0], offsets[1]));
            ready_mode = READY_HIGH;
            wait_drained($sformatf("offsets %0d and %0d after fmt_ready rises", offsets[0], offsets[1]));
            wait_spacing();
            switch_heads(1'b1, 1'b1, offsets[0]);
        end

        // head B alone on an empty streamer, so that its half waits two cycles with nothing else queued
        for (int index = 0; index < 3; index++) begin
            fill(1'b1, 20 + index, 1'b0);
            wait_drained("head B alone, before the switch");
            wait_spacing();
            switch_heads(1'b0, 1'b1);
        end
        wait_drained("head B alone");

        $display("switches of both heads by offset of head B (-2 to +2): fmt_ready running %0d %0d %0d %0d %0d, fmt_ready held low %0d %0d %0d %0d %0d",
                 paired_switches[0][0], paired_switches[0][1], paired_switches[0][2], paired_switches[0][3], paired_switches[0][4],
                 paired_switches[1][0], paired_switches[1][1], paired_switches[1][2], paired_switches[1][3], paired_switches[1][4]);
        for (int offset = -2; offset <= 2; offset++) begin
            check(paired_switches[0][offset + 2] > 0, $sformatf("both heads handed over at offset %0d with fmt_ready running", offset));
            check(paired_switches[1][offset + 2] > 0, $sformatf("both heads handed over at offset %0d with fmt_ready held low", offset));
        end
        $display("idle checked low in %0d cycles (%0d with head B's half waiting alone) and high in %0d", busy_cycles, lone_wait_cycles, idle_cycles);
        check(lone_wait_cycles > 0, "cycles with head B's half waiting alone");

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
