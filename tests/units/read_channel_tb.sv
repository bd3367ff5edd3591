`timescale 1ns / 1ps

module read_channel_tb #(
    parameter int N_TAPS = 14
);

    // 6.0605 ns (165 MHz), a half period of 3.030 ns at the 1 ps precision as in the chip bench
    localparam realtime CORE_HALF = 3.03025;
    // 12.5 ns (80 MHz)
    localparam realtime AFE_HALF = 6.25;

    localparam int MAX_SAMPLES = 65536;
    localparam int MAX_RECORDS = 64;
    localparam logic [1:0] STOP_AFTER = 2'd1;
    localparam logic [1:0] START_AT = 2'd2;
    localparam logic [3:0] CLOSE_RECORD = 4'd1;
    localparam logic [3:0] HANDOVER_RECORD = 4'd2;
    localparam logic [3:0] TOTALS_RECORD = 4'd3;

    // a marker reaches the writer once 31 more samples have entered the
    // detector, so a stop at most 30 samples after it always drops it, and one
    // 40 or more samples after it (about 80 core cycles) never does
    localparam int SURE_LOST = 30;
    localparam int SURE_TAKEN = 40;
    // core cycles from a marker entering the equalizer to its writer_switch
    localparam int SWITCH_LATENCY = 100;
    // the channel stops within eight core cycles of the enable falling
    localparam int STOP_CYCLES = 8;

    logic core_clk = 1'b0;
    logic afe_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic afe_rst_n = 1'b0;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(AFE_HALF) afe_clk = ~afe_clk;

    logic                 test_mode = 1'b0;
    logic                 scan_en = 1'b0;
    logic [5:0]           pad_sample = 6'd0;
    logic                 pad_gate = 1'b0;
    logic                 head_switch_pulse = 1'b0;
    logic                 enable = 1'b0;
    logic                 soft_reset = 1'b0;
    logic [N_TAPS*10-1:0] coefficients;
    logic [15:0]          pilot_increment_1 = 16'd1536;
    logic [15:0]          pilot_increment_2 = 16'd2560;
    logic                 idle;
    logic                 block_good;
    logic                 block_bad;
    logic                 code_violation;
    logic                 pilot_ready;
    logic                 pilot_valid;
    logic [15:0]          pilot_difference;
    logic [15:0]          pilot_sum;
    logic                 writer_switch;
    logic                 writer_release;
    logic                 writer_owned;
    logic                 payload_write;
    logic [5:0]           payload_block;
    logic [2:0]           payload_word;
    logic [31:0]          payload_data;
    logic                 block_open;
    logic                 block_close;
    logic [5:0]           block_address;
    logic [7:0]           block_aux;

    // tap k at bits 10k+9:10k, as the register file gives them
    always_comb begin
        coefficients = '0;
        coefficients[9:0] = 10'd511;
    end

    read_channel #(.N_TAPS(N_TAPS)) dut (.*);

    // checks
    int passed = 0;
    int failed = 0;

    task automatic fail(input string what);
        failed++;
        if (failed <= 60) begin
            $display("FAIL at %0t: %s", $time, what);
        end
    endtask

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            fail(what);
        end
    endtask

    // stimulus: bits 5:0 sample, 6 gate, 7 head-switch marker (first sample of
    // a track), 9:8 STOP_AFTER (the last sample taken before a stop) or
    // START_AT (the first sample taken after an enable)
    logic [11:0]  stimulus [MAX_SAMPLES];
    logic [287:0] records [MAX_RECORDS];
    int           length = 0;
    int           record_count = 0;
    bit           loaded = 1'b0;
    bit           take [MAX_SAMPLES];
    int           stop_distance [MAX_SAMPLES];

    function automatic string record_kind(input logic [3:0] kind);
        case (kind)
            CLOSE_RECORD: return "block close";
            HANDOVER_RECORD: return "half handed over";
            TOTALS_RECORD: return "end of the records";
            default: return "unknown record";
        endcase
    endfunction

    task automatic load_vectors();
        bit running;
        int marker;

        $readmemh("tests/cases/read_channel_samples.hex", stimulus);
        $readmemh("tests/cases/read_channel_expected.hex", records);
        while (length < MAX_SAMPLES && stimulus[length] !== 12'hfff && !$isunknown(stimulus[length])) begin
            length++;
        end
        while (record_count < MAX_RECORDS && records[record_count][287:284] !== 4'hf
               && !$isunknown(records[record_count])) begin
            record_count++;
        end
        if (length < 10000 || length >= MAX_SAMPLES || stimulus[length] !== 12'hfff
            || record_count < 4 || records[record_count] !== {288{1'b1}}) begin
            $display("FAIL at %0t: the vectors in tests/cases could not be read (%0d samples, %0d records)",
                     $time, length, record_count);
            $display("BENCH FAIL");
            $fatal(1, "read_channel bench: no vectors");
        end

        // samples taken by a running channel, and the distance from each
        // head switch to a stop that follows it in its track
        running = 1'b0;
        marker = -1;
        for (int index = 0; index < length; index++) begin
            if (stimulus[index][9:8] == START_AT) begin
                running = 1'b1;
            end
            take[index] = running;
            if (stimulus[index][7]) begin
                marker = index;
                stop_distance[index] = -1;
            end
            if (stimulus[index][9:8] == STOP_AFTER) begin
                running = 1'b0;
                if (marker >= 0) begin
                    stop_distance[marker] = index - marker;
                end
            end
        end
    endtask

    // pads: sample k is on the pads for the afe_clk edge that captures it. The
    // samples change 1.5 ns to 5.6 ns after the edge as at the chip's pins, and
    // head_switch_pulse, the output of the head-switch edge detector in the
    // afe_clk domain, changes 0.3 ns after the edge and is high for the one
    // period that carries the first sample of a track
    int driven = 0;

    task automatic put_sample(input int index);
        if (index < length) begin
            pad_sample = stimulus[index][5:0];
            pad_gate = stimulus[index][6];
        end else begin
            pad_sample = 6'd0;
            pad_gate = 1'b0;
        end
    endtask

    initial begin : pad_driver
        wait (loaded);
        put_sample(0);
        head_switch_pulse = stimulus[0][7];
        wait (afe_rst_n === 1'b1);
        forever begin
            @(posedge afe_clk);
            driven++;
            #(0.3);
            head_switch_pulse = (driven < length) ? stimulus[driven][7] : 1'b0;
            #($urandom_range(5300, 1200) / 1000.0);
            put_sample(driven);
        end
    end

    // channel control: the enable is cleared so that the STOP_AFTER sample is
    // the last one that the equalizer takes, and set so that the START_AT
    // sample is the first
    int    delivered = 0;
    int    cycle = 0;
    int    stops = 0;
    int    starts = 0;
    int    stop_cycle = -1;
    bit    after_enable = 1'b0;
    int    window_syncs = 0;
    int    window_switches = 0;
    int    window_opens = 0;
    int    window_words = 0;
    int    window_closes = 0;
    string region = "the lead, before the first head switch";

    always @(negedge core_clk) begin
        int upcoming;
        if (core_rst_n) begin
            if (enable && dut.fifo_valid && delivered < length && stimulus[delivered][9:8] == STOP_AFTER) begin
                enable = 1'b0;
                stops++;
                stop_cycle = cycle;
            end
            upcoming = delivered + int'(dut.fifo_valid);
            if (!enable && upcoming < length && stimulus[upcoming][9:8] == START_AT) begin
                enable = 1'b1;
                starts++;
                after_enable = 1'b1;
                window_syncs = 0;
                window_switches = 0;
                window_opens = 0;
                window_words = 0;
                window_closes = 0;
            end
        end
    end

    // stand-in for the track buffer: a half is taken on writer_switch, always
    // free, and released on writer_release; a switch that finds a half held
    // hands it over with the marks of the blocks closed in it
    logic        owned = 1'b0;
    logic [63:0] marks = '0;
    int          record_index = 0;
    int          closes = 0;
    int          handovers = 0;
    int          switches = 0;
    int          releases = 0;
    int          good_count = 0;
    int          bad_count = 0;
    int          violation_count = 0;
    logic [255:0] collected;
    logic [7:0]   written;
    logic [5:0]   open_address;

    assign writer_owned = owned;

    // the model's next record, taken only where it is of the kind seen
    task automatic next_record(input logic [3:0] kind, output logic [287:0] record);
        record = records[record_index];
        if (record[287:284] != kind) begin
            fail($sformatf("%s: %s where the model gives a %s", region, record_kind(kind), record_kind(record[287:284])));
            return;
        end
        passed++;
        record_index++;
    endtask

    // head switches and samples leaving the FIFO
    int markers_taken = 0;
    int marker_index = -1;
    int marker_cycle = 0;
    int marker_switches = 0;
    int samples_taken = 0;
    int windows_with_blocks = 0;
    int windows_clean = 0;
    int lost_at [$];
    int taken_at [$];
    bit stopped_at [SURE_TAKEN + 1];

    // (a), (b): from an enable until the next head switch enters the channel,
    // with whole blocks sent meanwhile, no half is taken and nothing is opened,
    // written or counted
    task automatic close_window();
        windows_with_blocks += int'(window_syncs >= 2);
        check(window_syncs >= 2, $sformatf("%s: only %0d syncs between the enable and the next head switch", region,
                                           window_syncs));
        if (window_switches == 0 && window_opens == 0 && window_words == 0 && window_closes == 0) begin
            windows_clean++;
            passed++;
        end else begin
            fail($sformatf("%s: between the enable and the next head switch %0d writer_switch, %0d blocks opened, %0d payload words written, %0d blocks closed and counted good",
                           region, window_switches, window_opens, window_words, window_closes));
        end
    endtask

    // a marker's half: exactly one switch, none where a stop dropped the marker
    task automatic close_marker();
        int distance;
        if (marker_index < 0) begin
            return;
        end
        distance = stop_distance[marker_index];
        if (distance < 0) begin
            check(marker_switches == 1, $sformatf("%s: %0d writer_switch for its head switch, expected 1", region,
                                                  marker_switches));
        end else begin
            check(marker_switches <= 1, $sformatf("%s: %0d writer_switch for its head switch", region, marker_switches));
            check(distance > SURE_LOST || marker_switches == 0,
                  $sformatf("%s: the head switch took a half though the stop came first", region));
            check(distance < SURE_TAKEN || marker_switches == 1,
                  $sformatf("%s: no half taken though the head switch reached the writer before the stop", region));
            if (marker_switches == 0) begin
                lost_at.push_back(distance);
            end else begin
                taken_at.push_back(distance);
            end
            if (distance <= SURE_TAKEN) begin
                stopped_at[distance] = 1'b1;
            end
        end
    endtask

    always @(posedge core_clk) begin
        logic [287:0] record;
        logic [11:0]  word;
        if (core_rst_n) begin
            cycle++;

            if (dut.fifo_valid) begin
                word = (delivered < length) ? stimulus[delivered] : 12'h000;
                if ({dut.fifo_marker, dut.fifo_gate, dut.fifo_sample} != word[7:0]) begin
                    fail($sformatf("sample %0d leaves the FIFO as %h, driven as %h", delivered,
                                   {dut.fifo_marker, dut.fifo_gate, dut.fifo_sample}, word[7:0]));
                end
                if (delivered < length && dut.running != take[delivered]) begin
                    fail($sformatf("sample %0d %s by the equalizer", delivered, dut.running ? "taken" : "not taken"));
                end
                if (dut.running) begin
                    samples_taken++;
                    if (dut.fifo_marker) begin
                        close_marker();
                        if (after_enable) begin
                            close_window();
                        end
                        after_enable = 1'b0;
                        markers_taken++;
                        marker_index = delivered;
                        marker_cycle = cycle;
                        marker_switches = 0;
                        if (stop_distance[delivered] >= 0) begin
                            region = $sformatf("track %0d (stopped %0d samples after its head switch)", markers_taken,
                                               stop_distance[delivered]);
                        end else begin
                            region = $sformatf("track %0d", markers_taken);
                        end
                    end
                end
                delivered++;
            end

            // (a), (b): after an enable nothing is taken, opened, written or
            // counted until the next head switch has entered the channel
            if (after_enable) begin
                window_syncs += int'(dut.framer_sync);
                window_switches += int'(writer_switch);
                window_opens += int'(block_open);
                window_words += int'(payload_write);
                window_closes += int'(block_close || block_good);
            end

            if (writer_switch) begin
                switches++;
                if (!after_enable) begin
                    marker_switches++;
                    check(cycle - marker_cycle <= SWITCH_LATENCY,
                          $sformatf("%s: writer_switch %0d cycles after the head switch entered the channel", region,
                                    cycle - marker_cycle));
                end
            end
            releases += int'(writer_release);

            // the half and its blocks
            if (block_open) begin
                check(owned, $sformatf("%s: block %0d opened without a half", region, block_address));
                open_address = block_address;
                written = 8'h00;
                marks[block_address] = 1'b0;
            end
            if (payload_write) begin
                check(owned, $sformatf("%s: payload written without a half", region));
                check(payload_block == open_address, $sformatf("%s: payload for block %0d inside block %0d", region,
                                                               payload_block, open_address));
                written[payload_word] = 1'b1;
                collected[32*payload_word +: 32] = payload_data;
            end
            if (block_close) begin
                check(owned, $sformatf("%s: block %0d closed without a half", region, block_address));
                closes++;
                marks[block_address] = 1'b1;
                if (!after_enable) begin
                    next_record(CLOSE_RECORD, record);
                end
                if (!after_enable && record[287:284] == CLOSE_RECORD) begin
                    check(record[271:264] == 8'(block_address) && record[263:256] == block_aux,
                          $sformatf("%s: block %0d aux %h closed, the model gives block %0d aux %h", region,
                                    block_address, block_aux, record[271:264], record[263:256]));
                    check(written == 8'hff && collected == record[255:0],
                          $sformatf("%s: payload of block %0d differs from the model (words %b)", region,
                                    block_address, written));
                end
            end
            good_count += int'(block_good);
            bad_count += int'(block_bad);
            violation_count += int'(code_violation);

            if (writer_switch && !writer_release) begin
                if (owned) begin
                    handovers++;
                    next_record(HANDOVER_RECORD, record);
                    if (record[287:284] == HANDOVER_RECORD) begin
                        check(record[63:0] == marks, $sformatf("%s: half handed over with blocks %h, the model gives %h",
                                                               region, marks, record[63:0]));
                    end
                end
                marks = '0;
            end
        end
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            owned <= 1'b0;
        end else if (writer_release) begin
            owned <= 1'b0;
        end else if (writer_switch) begin
            owned <= 1'b1;
        end
    end

    // the channel is idle within eight core cycles of the enable falling
    int stop_checks = 0;

    always @(posedge core_clk) begin
        if (core_rst_n && stop_cycle >= 0 && idle) begin
            check(cycle - stop_cycle <= STOP_CYCLES, $sformatf("%s: idle %0d core cycles after the enable fell",
                                                               region, cycle - stop_cycle));
            check(!dut.clock_enable, $sformatf("%s: channel clock runs while idle", region));
            stop_checks++;
            stop_cycle = -1;
        end
    end

    initial begin
        logic [287:0] record;

        load_vectors();
        loaded = 1'b1;
        #(20.0);
        core_rst_n = 1'b1;
        #(20.0);
        @(negedge afe_clk);
        afe_rst_n = 1'b1;

        wait (driven >= length);
        repeat (400) @(negedge core_clk);
        close_marker();
        if (after_enable) begin
            close_window();
        end

        record = (record_index < record_count) ? records[record_index] : {288{1'b1}};
        check(record_index == record_count - 1 && record[287:284] == TOTALS_RECORD,
              $sformatf("%0d of the model's %0d records met", record_index, record_count - 1));
        record = records[record_count - 1];
        check(good_count == int'(record[95:64]) && bad_count == int'(record[63:32])
              && violation_count == int'(record[31:0]),
              $sformatf("counts good %0d bad %0d violations %0d, the model gives %0d %0d %0d", good_count, bad_count,
                        violation_count, record[95:64], record[63:32], record[31:0]));
        check(delivered >= length, $sformatf("%0d samples left the FIFO of %0d driven", delivered, length));
        check(releases == stops, $sformatf("%0d writer_release for %0d stops", releases, stops));
        check(stop_checks == stops, $sformatf("idle seen after %0d of %0d stops", stop_checks, stops));

        // every stop position from 0 to 40 after a head switch
        for (int position = 0; position <= SURE_TAKEN; position++) begin
            check(stopped_at[position], $sformatf("no stop %0d samples after a head switch", position));
        end

        // minimum counts
        check(markers_taken >= 47 && stops >= 42 && starts >= 43 && windows_with_blocks == starts,
              $sformatf("too little stimulus: %0d head switches, %0d stops, %0d enables, %0d with blocks after the enable",
                        markers_taken, stops, starts, windows_with_blocks));
        check(windows_clean == starts, $sformatf("%0d of %0d enables wrote nothing before the next head switch",
                                                 windows_clean, starts));
        check(closes >= 13 && handovers >= 2 && good_count >= 13,
              $sformatf("too few blocks: %0d closed, %0d halves handed over", closes, handovers));

        lost_at.sort();
        taken_at.sort();
        $display("read_channel N_TAPS=%0d: %0d samples, %0d taken, %0d head switches, %0d writer_switch, %0d stops, %0d enables",
                 N_TAPS, length, samples_taken, markers_taken, switches, stops, starts);
        $display("read_channel: %0d blocks closed and checked against the model, %0d halves handed over",
                 closes, handovers);
        $display("read_channel: %0d enables followed by whole blocks, %0d of them with nothing taken or written before the next head switch",
                 windows_with_blocks, windows_clean);
        $display("read_channel: head switch dropped by stops at %0d to %0d samples, taken before stops at %0d to %0d",
                 lost_at.size() > 0 ? lost_at[0] : -1, lost_at.size() > 0 ? lost_at[$] : -1,
                 taken_at.size() > 0 ? taken_at[0] : -1, taken_at.size() > 0 ? taken_at[$] : -1);
        $display("read_channel: %0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "read_channel bench failed");
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL at %0t: watchdog", $time);
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
    end

endmodule
