`timescale 1ns / 1ps

module track_buffer_marks_tb;

    logic core_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic bist_clk;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;

    always #3.6365 core_clk = ~core_clk;
    assign bist_clk = core_clk;

    logic        writer_switch = 1'b0;
    logic        writer_release = 1'b0;
    logic        writer_owned;
    logic        writer_overflow;
    logic        payload_write = 1'b0;
    logic [5:0]  payload_block = 6'd0;
    logic [2:0]  payload_word = 3'd0;
    logic [31:0] payload_data = 32'd0;
    logic        block_open = 1'b0;
    logic        block_close = 1'b0;
    logic [5:0]  block_address = 6'd0;
    logic [7:0]  block_aux = 8'd0;
    logic        handover;
    logic        handover_half;
    logic        halves_free;
    logic        stream_release = 1'b0;
    logic        stream_read = 1'b0;
    logic        stream_half = 1'b0;
    logic [5:0]  stream_block = 6'd0;
    logic [2:0]  stream_word = 3'd0;
    logic [31:0] stream_data;
    logic        table_read = 1'b0;
    logic        table_grant;
    logic [7:0]  table_aux;
    logic        block_present;
    logic        bist_enable = 1'b0;
    logic        bist_write = 1'b0;
    logic        bist_read = 1'b0;
    logic [7:0]  bist_address = 8'd0;
    logic        bist_invert = 1'b0;
    logic        bist_checker = 1'b0;
    logic        bist_clear = 1'b0;
    logic        bist_finish = 1'b0;
    logic [4:0]  bist_fail;

    track_buffer dut (.*);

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

    // last whole copy of each block in the current track of each half
    logic [31:0] payload_image [2][64][8];
    logic [7:0]  aux_image [2][64];
    bit          expected_present [2][64];
    bit          rejected [2][64];

    // streamer reads, compared three cycles after the request
    bit          data_pending [3];
    logic [31:0] data_expected [3];
    string       data_label [3];
    bit          aux_pending [3];
    logic [7:0]  aux_expected [3];
    string       aux_label [3];
    int          data_checked = 0;
    int          aux_checked = 0;
    int          data_requested = 0;
    int          aux_requested = 0;

    always @(posedge core_clk) begin
        if (data_pending[2]) begin
            check(stream_data === data_expected[2],
                  $sformatf("%s: stream_data %h, expected %h", data_label[2], stream_data, data_expected[2]));
            data_checked++;
        end
        if (aux_pending[2]) begin
            check(table_aux === aux_expected[2],
                  $sformatf("%s: table_aux %h, expected %h", aux_label[2], table_aux, aux_expected[2]));
            aux_checked++;
        end
        for (int stage = 2; stage > 0; stage--) begin
            data_pending[stage] = data_pending[stage - 1];
            data_expected[stage] = data_expected[stage - 1];
            data_label[stage] = data_label[stage - 1];
            aux_pending[stage] = aux_pending[stage - 1];
            aux_expected[stage] = aux_expected[stage - 1];
            aux_label[stage] = aux_label[stage - 1];
        end
        data_pending[0] = stream_read;
        data_expected[0] = payload_image[stream_half][stream_block][stream_word];
        data_label[0] = $sformatf("half %0d block %0d word %0d", stream_half, stream_block, stream_word);
        aux_pending[0] = table_read & table_grant;
        aux_expected[0] = aux_image[stream_half][stream_block];
        aux_label[0] = $sformatf("half %0d block %0d table", stream_half, stream_block);
    end

    // handovers and overflows
    int handovers = 0;
    int overflows = 0;
    bit last_handover_half;

    always @(posedge core_clk) begin
        if (handover) begin
            handovers++;
            last_handover_half = handover_half;
        end
        if (writer_overflow) begin
            overflows++;
        end
    end

    // drivers, applied at the falling edge
    task automatic cycle();
        @(negedge core_clk);
        writer_switch = 1'b0;
        writer_release = 1'b0;
        payload_write = 1'b0;
        block_open = 1'b0;
        block_close = 1'b0;
        stream_release = 1'b0;
        stream_read = 1'b0;
        table_read = 1'b0;
        bist_finish = 1'b0;
    endtask

    task automatic cycles(input int count);
        repeat (count) cycle();
    endtask

    task automatic gap();
        cycles($urandom_range(3));
    endtask

    // writer side, half 0 first after reset
    bit writer_half = 1'b0;
    bit last_handed = 1'b1;

    task automatic switch_writer(input string what);
        int start_handovers;
        int start_overflows;
        bit was_owned;
        bit target;

        start_handovers = handovers;
        start_overflows = overflows;
        was_owned = writer_owned;
        target = was_owned ? ~writer_half : ~last_handed;
        cycle();
        writer_switch = 1'b1;
        cycles(2);
        check(writer_owned === 1'b1 && overflows == start_overflows, $sformatf("%s: half %0d taken", what, target));
        if (was_owned) begin
            check(handovers == start_handovers + 1 && last_handover_half == writer_half,
                  $sformatf("%s: half %0d handed over", what, writer_half));
            last_handed = writer_half;
        end
        writer_half = target;
        for (int block = 0; block < 64; block++) begin
            expected_present[target][block] = 1'b0;
            rejected[target][block] = 1'b0;
        end
    endtask

    task automatic open_block(input int block);
        cycle();
        block_open = 1'b1;
        block_address = 6'(block);
        block_aux = 8'($urandom());
    endtask

    task automatic write_word(input int block, input int word, input logic [31:0] data);
        cycle();
        payload_write = 1'b1;
        payload_block = 6'(block);
        payload_word = 3'(word);
        payload_data = data;
    endtask

    task automatic close_block(input int block, input logic [7:0] aux);
        cycle();
        block_close = 1'b1;
        block_address = 6'(block);
        block_aux = aux;
    endtask

    task automatic whole_block(input int block);
        logic [31:0] words [8];
        logic [7:0]  aux;

        open_block(block);
        for (int word = 0; word < 8; word++) begin
            words[word] = $urandom();
            gap();
            write_word(block, word, words[word]);
        end
        aux = 8'($urandom());
        close_block(block, aux);
        for (int word = 0; word < 8; word++) begin
            payload_image[writer_half][block][word] = words[word];
        end
        aux_image[writer_half][block] = aux;
        expected_present[writer_half][block] = 1'b1;
        rejected[writer_half][block] = 1'b0;
        gap();
    endtask

    // header accepted, then a payload violation: no close follows
    task automatic cut_block(input int block, input int words);
        open_block(block);
        for (int word = 0; word < words; word++) begin
            gap();
            write_word(block, word, $urandom());
        end
        expected_present[writer_half][block] = 1'b0;
        rejected[writer_half][block] = 1'b1;
        gap();
    endtask

    // header failed: nothing reaches the buffer
    task automatic lost_block(input int block);
        expected_present[writer_half][block] = 1'b0;
        rejected[writer_half][block] = 1'b1;
        gap();
    endtask

    // one rejected block in every group of eight
    // round 0 cuts it short in block order, round 1 receives it whole and
    // then cuts a later copy short, round 2 loses every other header and runs
    // the blocks in descending order
    function automatic int rejected_position(input int round, input int half, input int group);
        return (group + 3 * round + half) % 8;
    endfunction

    task automatic write_track(input int round);
        int position;
        int first;

        for (int group = 0; group < 8; group++) begin
            position = rejected_position(round, int'(writer_half), group);
            first = group * 8;
            case (round)
                0: begin
                    for (int offset = 0; offset < 8; offset++) begin
                        if (offset == position) begin
                            cut_block(first + offset, (group + offset) % 8);
                        end else begin
                            whole_block(first + offset);
                        end
                    end
                end
                1: begin
                    whole_block(first + position);
                    whole_block(first + (position + 1) % 8);
                    cut_block(first + position, (group + 3) % 8);
                    for (int offset = 2; offset < 8; offset++) begin
                        whole_block(first + (position + offset) % 8);
                    end
                end
                default: begin
                    for (int offset = 7; offset >= 0; offset--) begin
                        if (offset != position) begin
                            whole_block(first + offset);
                        end else if (group % 2 == 0) begin
                            lost_block(first + offset);
                        end else begin
                            cut_block(first + offset, group % 8);
                        end
                    end
                end
            endcase
        end
        cycle();
    endtask

    // streamer side: mark, table entry and payload of every block
    task automatic read_half(input bit half, input string what);
        int absent_wrong;
        int present_wrong;

        absent_wrong = 0;
        present_wrong = 0;
        for (int block = 0; block < 64; block++) begin
            cycle();
            stream_half = half;
            stream_block = 6'(block);
            table_read = 1'b1;
            aux_requested++;
            #1;
            if (table_grant !== 1'b1) begin
                check(1'b0, $sformatf("%s: table read of block %0d refused", what, block));
            end
            if (block_present !== expected_present[half][block]) begin
                if (rejected[half][block]) begin
                    absent_wrong++;
                end else begin
                    present_wrong++;
                end
                check(1'b0, $sformatf("%s: block %0d (group %0d, position %0d) block_present %b, expected %b",
                                      what, block, block / 8, block % 8, block_present, expected_present[half][block]));
            end
            if (expected_present[half][block]) begin
                for (int word = 0; word < 8; word++) begin
                    cycle();
                    stream_half = half;
                    stream_block = 6'(block);
                    stream_word = 3'(word);
                    stream_read = 1'b1;
                    data_requested++;
                end
            end
        end
        cycles(4);
        check(absent_wrong == 0, $sformatf("%s: %0d rejected blocks shown present", what, absent_wrong));
        check(present_wrong == 0, $sformatf("%s: %0d whole blocks shown absent", what, present_wrong));
    endtask

    task automatic release_stream(input bit half);
        cycle();
        stream_release = 1'b1;
        stream_half = half;
        cycles(2);
    endtask

    initial begin
        string what;
        bit    handed;
        int    wrong;

        for (int stage = 0; stage < 3; stage++) begin
            data_pending[stage] = 1'b0;
            aux_pending[stage] = 1'b0;
        end

        cycles(3);
        core_rst_n = 1'b1;
        cycles(2);
        check(writer_owned === 1'b0 && halves_free === 1'b1, "both halves free after reset");

        switch_writer("first head switch");

        // three tracks in each half, alternating
        for (int round = 0; round < 3; round++) begin
            for (int track = 0; track < 2; track++) begin
                handed = writer_half;
                what = $sformatf("round %0d half %0d", round, handed);
                write_track(round);
                switch_writer(what);
                read_half(handed, what);
                release_stream(handed);
            end
        end

        // self-test end clears the marks of both halves
        for (int block = 0; block < 64; block += 3) begin
            whole_block(block);
        end
        cycle();
        bist_finish = 1'b1;
        cycles(2);
        check(writer_owned === 1'b0 && halves_free === 1'b1, "self-test end frees every half");
        wrong = 0;
        for (int half = 0; half < 2; half++) begin
            for (int block = 0; block < 64; block++) begin
                cycle();
                stream_half = half[0];
                stream_block = 6'(block);
                #1;
                if (block_present !== 1'b0) begin
                    wrong++;
                end
            end
        end
        check(wrong == 0, $sformatf("self-test end: %0d marks still set", wrong));

        // a track after the self-test starts from missing blocks
        switch_writer("head switch after the self-test");
        handed = writer_half;
        write_track(0);
        switch_writer("track after the self-test");
        read_half(handed, "track after the self-test");

        cycles(4);
        check(data_checked == data_requested && aux_checked == aux_requested,
              $sformatf("%0d of %0d words and %0d of %0d table entries compared",
                        data_checked, data_requested, aux_checked, aux_requested));
        check(bist_fail === 5'b00000, $sformatf("no self-test flags, %b", bist_fail));

        $display("track_buffer_marks: %0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "track_buffer_marks bench failed");
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
    end

endmodule
