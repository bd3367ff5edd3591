`timescale 1ns / 1ps

module track_buffer_tb;

    logic core_clk = 1'b0;
    logic core_rst_n = 1'b1;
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
    logic        payload_half = 1'b0;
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

    // expected contents, written through the writer port
    logic [31:0] image [2][64][8];
    logic [7:0]  aux_image [2][64];
    bit          mark_image [2][64];
    bit          image_known [2][64][8];
    bit          aux_known [2][64];

    // read data follows a request by three cycles
    bit          data_pending [3];
    logic [31:0] data_expected [3];
    bit          aux_pending [3];
    logic [7:0]  aux_expected [3];
    int          data_checked = 0;
    int          aux_checked = 0;

    always @(posedge core_clk) begin
        if (data_pending[2]) begin
            check(stream_data === data_expected[2], $sformatf("stream_data %h, expected %h", stream_data, data_expected[2]));
            data_checked++;
        end
        if (aux_pending[2]) begin
            check(table_aux === aux_expected[2], $sformatf("table_aux %h, expected %h", table_aux, aux_expected[2]));
            aux_checked++;
        end
        data_pending[2] = data_pending[1];
        data_expected[2] = data_expected[1];
        data_pending[1] = data_pending[0];
        data_expected[1] = data_expected[0];
        data_pending[0] = stream_read & image_known[stream_half][stream_block][stream_word];
        data_expected[0] = image[stream_half][stream_block][stream_word];
        aux_pending[2] = aux_pending[1];
        aux_expected[2] = aux_expected[1];
        aux_pending[1] = aux_pending[0];
        aux_expected[1] = aux_expected[0];
        aux_pending[0] = table_read & table_grant & aux_known[stream_half][stream_block];
        aux_expected[0] = aux_image[stream_half][stream_block];
    end

    // counts of the writer's pulses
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

    // macro accesses of the track macros against the bench's requests
    // A_MEN is sampled at the edge after the request, and test mode holds it low.
    logic [3:0] macro_enable;
    logic [3:0] macro_write;
    logic [3:0] macro_read;
    logic [3:0] request_pending = 4'b0000;
    logic [3:0] write_pending = 4'b0000;
    int         accesses [4] = '{0, 0, 0, 0};
    int         requests [4] = '{0, 0, 0, 0};
    int         stray_accesses [4] = '{0, 0, 0, 0};
    int         missed_accesses [4] = '{0, 0, 0, 0};
    int         wrong_kinds [4] = '{0, 0, 0, 0};

    assign macro_enable = {dut.u_track_3.u_macro.A_MEN, dut.u_track_2.u_macro.A_MEN,
                           dut.u_track_1.u_macro.A_MEN, dut.u_track_0.u_macro.A_MEN};
    assign macro_write = {dut.u_track_3.u_macro.A_WEN, dut.u_track_2.u_macro.A_WEN,
                          dut.u_track_1.u_macro.A_WEN, dut.u_track_0.u_macro.A_WEN};
    assign macro_read = {dut.u_track_3.u_macro.A_REN, dut.u_track_2.u_macro.A_REN,
                         dut.u_track_1.u_macro.A_REN, dut.u_track_0.u_macro.A_REN};

    always @(posedge core_clk) begin
        for (int track = 0; track < 4; track++) begin
            bit expected;
            bit read_request;
            bit write_request;

            expected = request_pending[track] & ~test_mode;
            if (expected) begin
                requests[track]++;
            end
            if (macro_enable[track] === 1'b1) begin
                accesses[track]++;
                if (!expected) begin
                    stray_accesses[track]++;
                    if (stray_accesses[track] == 1) begin
                        $display("track %0d: first access without a request at %0t", track, $time);
                    end
                end else if (macro_write[track] !== write_pending[track] || macro_read[track] !== !write_pending[track]) begin
                    wrong_kinds[track]++;
                end
            end else if (expected) begin
                missed_accesses[track]++;
            end

            read_request = stream_read && stream_half == track[1] && stream_block[5] == track[0];
            write_request = payload_write && writer_owned && payload_half == track[1] && payload_block[5] == track[0];
            request_pending[track] = read_request | write_request;
            write_pending[track] = write_request;
        end
    end

    task automatic check_accesses(input string what);
        for (int track = 0; track < 4; track++) begin
            check(stray_accesses[track] == 0 && missed_accesses[track] == 0 && wrong_kinds[track] == 0
                  && accesses[track] == requests[track],
                  $sformatf("%s: track %0d made %0d macro accesses for %0d requests, %0d without a request, %0d missed, %0d of the wrong kind",
                            what, track, accesses[track], requests[track], stray_accesses[track],
                            missed_accesses[track], wrong_kinds[track]));
        end
        $display("track macro accesses %0d %0d %0d %0d", accesses[0], accesses[1], accesses[2], accesses[3]);
    endtask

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
        bist_write = 1'b0;
        bist_read = 1'b0;
        bist_clear = 1'b0;
        bist_finish = 1'b0;
    endtask

    task automatic cycles(input int count);
        repeat (count) cycle();
    endtask

    task automatic switch_writer();
        cycle();
        writer_switch = 1'b1;
        cycles(2);
    endtask

    task automatic open_block(input bit half, input int block);
        cycle();
        block_open = 1'b1;
        block_address = 6'(block);
        if (writer_owned) begin
            mark_image[half][block] = 1'b0;
        end
    endtask

    task automatic write_word(input bit half, input int block, input int word, input logic [31:0] data);
        cycle();
        payload_write = 1'b1;
        payload_block = 6'(block);
        payload_half = half;
        payload_word = 3'(word);
        payload_data = data;
        if (writer_owned) begin
            image[half][block][word] = data;
            image_known[half][block][word] = 1'b1;
        end
    endtask

    task automatic close_block(input bit half, input int block, input logic [7:0] aux);
        cycle();
        block_close = 1'b1;
        block_address = 6'(block);
        block_aux = aux;
        if (writer_owned) begin
            mark_image[half][block] = 1'b1;
            aux_image[half][block] = aux;
            aux_known[half][block] = 1'b1;
        end
    endtask

    // whole half with a pattern of missing blocks
    task automatic fill_half(input bit half, input int seed);
        for (int block = 0; block < 64; block++) begin
            if ((block + seed) % 7 == 3) begin
                continue;
            end
            open_block(half, block);
            for (int word = 0; word < 8; word++) begin
                write_word(half, block, word, $urandom());
            end
            if ((block + seed) % 5 != 1) begin
                close_block(half, block, 8'($urandom()));
            end
        end
        cycle();
    endtask

    task automatic clear_marks(input bit half);
        for (int block = 0; block < 64; block++) begin
            mark_image[half][block] = 1'b0;
        end
    endtask

    task automatic check_marks(input bit half, input string what);
        int wrong;
        wrong = 0;
        for (int block = 0; block < 64; block++) begin
            cycle();
            stream_half = half;
            stream_block = 6'(block);
            #1;
            if (block_present !== mark_image[half][block]) begin
                wrong++;
            end
        end
        check(wrong == 0, $sformatf("%s: %0d marks of half %0d differ", what, wrong, half));
    endtask

    // every word and table entry of a half, one read per cycle
    task automatic read_half(input bit half);
        for (int block = 0; block < 64; block++) begin
            cycle();
            table_read = 1'b1;
            stream_half = half;
            stream_block = 6'(block);
            for (int word = 0; word < 8; word++) begin
                cycle();
                stream_read = 1'b1;
                stream_half = half;
                stream_block = 6'(block);
                stream_word = 3'(word);
            end
        end
        cycles(4);
    endtask

    task automatic release_stream(input bit half);
        cycle();
        stream_release = 1'b1;
        stream_half = half;
        cycles(2);
    endtask

    // self-test strobes
    task automatic bist_access(input bit write, input int address, input bit checkerboard, input bit invert);
        cycle();
        bist_write = write;
        bist_read = ~write;
        bist_address = 8'(address);
        bist_checker = checkerboard;
        bist_invert = invert;
    endtask

    task automatic bist_pass(input bit checkerboard, input bit invert);
        for (int address = 0; address < 256; address++) begin
            bist_access(1'b1, address, checkerboard, invert);
        end
        for (int address = 0; address < 256; address++) begin
            bist_access(1'b0, address, checkerboard, invert);
        end
        cycles(8);
    endtask

    initial begin
        int start_handovers;
        int kept_handovers;
        int start_overflows;
        int start_accesses;
        int fail_cycle;
        logic [31:0] kept_word;

        for (int half = 0; half < 2; half++) begin
            for (int block = 0; block < 64; block++) begin
                aux_image[half][block] = 8'h00;
                aux_known[half][block] = 1'b0;
                mark_image[half][block] = 1'b0;
                for (int word = 0; word < 8; word++) begin
                    image[half][block][word] = 32'h0;
                    image_known[half][block][word] = 1'b0;
                end
            end
        end
        for (int stage = 0; stage < 3; stage++) begin
            data_pending[stage] = 1'b0;
            aux_pending[stage] = 1'b0;
        end

        // reset needs an edge: the gated flops see no clock while it is low
        #1;
        core_rst_n = 1'b0;
        cycles(3);
        core_rst_n = 1'b1;
        cycles(2);

        // reset state
        check(writer_owned === 1'b0, "writer owns nothing after reset");
        check(halves_free === 1'b1, "both halves free after reset");

        // first switch takes half 0
        switch_writer();
        check(writer_owned === 1'b1, "first switch takes a half");
        check(handovers == 0 && overflows == 0, "first switch hands nothing over");
        check(halves_free === 1'b0, "a held half is not free");
        fill_half(1'b0, 0);
        check_marks(1'b0, "half 0 filled");
        check_marks(1'b1, "half 1 untouched");

        // a closed block reopened is missing again
        open_block(1'b0, 10);
        cycle();
        check_marks(1'b0, "reopened block");
        for (int word = 0; word < 8; word++) begin
            write_word(1'b0, 10, word, $urandom());
        end
        close_block(1'b0, 10, 8'h5a);
        cycle();

        // a block that fails beside one that completes stays missing
        open_block(1'b0, 5);
        open_block(1'b0, 4);
        close_block(1'b0, 4, 8'h44);
        cycle();
        check_marks(1'b0, "failed block beside a whole one");

        // second switch hands half 0 over and takes half 1
        switch_writer();
        check(handovers == 1 && last_handover_half == 1'b0, "half 0 handed over");
        check(overflows == 0 && writer_owned === 1'b1, "half 1 taken");
        read_half(1'b0);
        check_marks(1'b0, "half 0 as handed over");

        // a held half pointed at without a read is not accessed
        start_accesses = accesses[0] + accesses[1];
        for (int block = 0; block < 64; block += 21) begin
            cycle();
            stream_half = 1'b0;
            stream_block = 6'(block);
            cycles(8);
        end
        check(accesses[0] + accesses[1] == start_accesses,
              $sformatf("%0d accesses of half 0 while the streamer holds it without reading",
                        accesses[0] + accesses[1] - start_accesses));

        // writer first on the table, the streamer retries
        open_block(1'b1, 5);
        for (int word = 0; word < 8; word++) begin
            write_word(1'b1, 5, word, $urandom());
        end
        cycle();
        block_close = 1'b1;
        block_address = 6'd5;
        block_aux = 8'hc3;
        mark_image[1][5] = 1'b1;
        aux_image[1][5] = 8'hc3;
        aux_known[1][5] = 1'b1;
        table_read = 1'b1;
        stream_half = 1'b0;
        stream_block = 6'd20;
        #1;
        check(table_grant === 1'b0, "table read refused while the writer writes");
        cycle();
        table_read = 1'b1;
        stream_half = 1'b0;
        stream_block = 6'd20;
        #1;
        check(table_grant === 1'b1, "table read granted in the next cycle");
        cycles(4);
        fill_half(1'b1, 3);

        // overflow while the streamer still holds half 0
        start_handovers = handovers;
        switch_writer();
        check(handovers == start_handovers + 1 && last_handover_half == 1'b1, "half 1 handed over");
        check(overflows == 1 && writer_owned === 1'b0, "overflow while half 0 is held");

        // nothing lands without a half, on either half
        open_block(1'b1, 0);
        write_word(1'b1, 0, 0, 32'hdead_beef);
        close_block(1'b1, 0, 8'hee);
        open_block(1'b0, 0);
        close_block(1'b0, 1, 8'hee);
        cycle();
        read_half(1'b1);
        check_marks(1'b1, "writes without a half are ignored");
        check_marks(1'b0, "half 0 unchanged by writes without a half");

        // the half after the last one handed over is taken next
        release_stream(1'b0);
        switch_writer();
        check(writer_owned === 1'b1 && overflows == 1, "free half 0 taken after a release");
        clear_marks(1'b0);
        check_marks(1'b0, "marks cleared when a half is taken");
        fill_half(1'b0, 5);

        // a release in the switch cycle counts as free
        start_overflows = overflows;
        cycle();
        writer_switch = 1'b1;
        stream_release = 1'b1;
        stream_half = 1'b1;
        cycles(2);
        check(overflows == start_overflows && writer_owned === 1'b1, "half released in the switch cycle is taken");
        check(last_handover_half == 1'b0, "half 0 handed over with the release of half 1");
        clear_marks(1'b1);
        fill_half(1'b1, 2);
        read_half(1'b0);

        // writer release frees its half
        cycle();
        writer_release = 1'b1;
        cycles(2);
        check(writer_owned === 1'b0, "writer release drops the half");
        release_stream(1'b0);
        check(halves_free === 1'b1, "both halves free after both releases");

        // a switch in the cycle of a release takes nothing and clears no mark
        kept_handovers = handovers;
        cycle();
        writer_switch = 1'b1;
        writer_release = 1'b1;
        cycles(2);
        check(writer_owned === 1'b0 && handovers == kept_handovers, "switch with a release takes no half");
        check_marks(1'b0, "switch with a release");
        check_marks(1'b1, "switch with a release");

        // the next target follows the last handover, not the released half
        switch_writer();
        check(writer_owned === 1'b1 && handovers == start_handovers + 2, "switch after a release takes a half");
        clear_marks(1'b1);
        fill_half(1'b1, 4);
        switch_writer();
        check(last_handover_half == 1'b1, "the target after half 0 was half 1");
        clear_marks(1'b0);
        check_marks(1'b0, "half 0 taken again");

        // test mode holds the macro enables low
        open_block(1'b0, 1);
        cycle();
        kept_word = image[0][1][0];
        test_mode = 1'b1;
        write_word(1'b0, 1, 0, 32'h1234_5678);
        cycles(3);
        test_mode = 1'b0;
        image[0][1][0] = kept_word;
        write_word(1'b0, 1, 1, 32'h0bad_f00d);
        cycle();

        // self-test release of every half and mark
        cycle();
        bist_finish = 1'b1;
        cycles(2);
        check(halves_free === 1'b1 && writer_owned === 1'b0, "self-test end frees every half");
        clear_marks(1'b0);
        clear_marks(1'b1);
        check_marks(1'b0, "self-test end clears marks");
        check_marks(1'b1, "self-test end clears marks");

        // the test-mode write must not have landed: the streamer reads it back
        switch_writer();
        switch_writer();
        check(last_handover_half == 1'b0, "half 0 back with the streamer");
        for (int word = 0; word < 2; word++) begin
            cycle();
            stream_read = 1'b1;
            stream_half = 1'b0;
            stream_block = 6'd1;
            stream_word = 3'(word);
        end
        cycles(5);

        // self-test with good memories
        cycle();
        bist_clear = 1'b1;
        bist_enable = 1'b1;
        cycles(5);
        bist_pass(1'b0, 1'b0);
        bist_pass(1'b0, 1'b1);
        bist_pass(1'b1, 1'b0);
        bist_pass(1'b1, 1'b1);
        check(bist_fail === 5'b00000, $sformatf("good memories pass, flags %b", bist_fail));

        // the inverted checkerboard of the last pass, read through the functional port
        bist_enable = 1'b0;
        cycles(5);
        for (int block = 0; block < 64; block++) begin
            for (int word = 0; word < 8; word++) begin
                image[0][block][word] = word[0] ? 32'h5555_5555 : 32'haaaa_aaaa;
                image_known[0][block][word] = 1'b1;
            end
            aux_image[0][block] = block[0] ? 8'h55 : 8'haa;
            aux_known[0][block] = 1'b1;
        end
        read_half(1'b0);

        // a bad word in track 2 and in the table
        bist_enable = 1'b0;
        cycles(5);
        check(writer_owned === 1'b1, "writer holds half 1 for the fault");
        open_block(1'b1, 0);
        write_word(1'b1, 0, 3, 32'h0000_0100);
        close_block(1'b1, 0, 8'h00);
        cycle();
        bist_enable = 1'b1;
        cycles(5);
        for (int address = 0; address < 256; address++) begin
            if (address != 3 && address != 8'h40) begin
                bist_access(1'b0, address, 1'b1, 1'b1);
            end
        end
        cycles(8);
        check(bist_fail === 5'b00000, $sformatf("untouched words read clean, flags %b", bist_fail));

        // the written word shows up as a fault
        fail_cycle = -1;
        bist_access(1'b0, 3, 1'b1, 1'b1);
        for (int wait_cycle = 1; wait_cycle <= 10; wait_cycle++) begin
            cycle();
            if (fail_cycle < 0 && bist_fail[2] === 1'b1) begin
                fail_cycle = wait_cycle;
            end
        end
        check(fail_cycle > 0 && fail_cycle <= 8, $sformatf("compare complete within 8 cycles of the strobe (%0d)", fail_cycle));
        $display("fail flag %0d cycles after the read strobe", fail_cycle);
        check(bist_fail === 5'b00100, $sformatf("only track 2 fails, flags %b", bist_fail));
        bist_access(1'b0, 8'h40, 1'b1, 1'b1);
        cycles(8);
        check(bist_fail === 5'b10100, $sformatf("table fails too, flags %b", bist_fail));
        cycle();
        bist_clear = 1'b1;
        cycles(2);
        check(bist_fail === 5'b00000, "clear drops the fail flags");

        // no access in the cycle before and after A_BIST_EN changes
        bist_pass(1'b0, 1'b0);
        bist_enable = 1'b0;
        cycles(6);
        bist_enable = 1'b1;
        bist_write = 1'b1;
        bist_address = 8'd7;
        bist_invert = 1'b1;
        bist_access(1'b1, 9, 1'b0, 1'b1);
        bist_access(1'b1, 11, 1'b0, 1'b1);
        cycles(6);
        bist_access(1'b0, 7, 1'b0, 1'b0);
        bist_access(1'b0, 9, 1'b0, 1'b0);
        cycles(8);
        check(bist_fail === 5'b00000, $sformatf("writes beside the enable change are held off, flags %b", bist_fail));

        // reads beside the change and reads with the self-test port off are not compared
        cycle();
        bist_enable = 1'b0;
        bist_read = 1'b1;
        bist_address = 8'd7;
        bist_invert = 1'b1;
        bist_access(1'b0, 9, 1'b0, 1'b1);
        cycles(3);
        bist_access(1'b0, 7, 1'b0, 1'b1);
        cycles(8);
        check(bist_fail === 5'b00000, $sformatf("reads beside the enable change are not compared, flags %b", bist_fail));
        bist_enable = 1'b1;
        cycles(6);
        bist_access(1'b0, 11, 1'b0, 1'b0);
        cycles(8);
        check(bist_fail === 5'b11111, $sformatf("a write after the guard lands, flags %b", bist_fail));
        cycle();
        bist_clear = 1'b1;
        bist_enable = 1'b0;
        cycles(6);

        // the controller's end: the checker flag falls after the enable
        cycle();
        bist_enable = 1'b1;
        bist_clear = 1'b1;
        bist_checker = 1'b1;
        bist_address = 8'd0;
        bist_invert = 1'b0;
        cycles(6);
        bist_enable = 1'b0;
        cycles(4);
        bist_finish = 1'b1;
        cycle();
        bist_checker = 1'b0;
        cycles(3);
        check({dut.bist_write_q, dut.bist_read_q, dut.bist_address_q, dut.bist_invert_q, dut.bist_checker_q,
               dut.bist_clear_q, dut.bist_enable_q} === 14'd0, "self-test stages at zero after the test");

        check_accesses("whole run");
        check(data_checked > 1000 && aux_checked > 100, $sformatf("%0d words and %0d table entries read back", data_checked, aux_checked));

        $display("track_buffer: %0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "track_buffer bench failed");
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
    end

endmodule
