// a short track must outlast the drain of the two halves before it at 80 MHz (5,064 samples)
localparam int SHORT_TRACK = 5400;

task automatic case_name(input string name);
    $display("CASE %s at %0.3f us", name, $realtime / 1000.0);
endtask

// a head switch must not come within 3 us of a CONTROL write
task automatic next_track(output int track);
    if ($realtime - last_control_time < 3100.0) begin
        #(3100.0 - ($realtime - last_control_time));
    end
    make_track(track);
    wait_track_sample(track, 0);
endtask

// a head switch with no blocks after it, which hands over the halves written last
task automatic close_tracks();
    int track;

    plan_clear();
    plan_preamble = 0;
    plan_postamble = 200;
    next_track(track);
endtask

task automatic short_track(input int first, input int last, output int track);
    plan_clear();
    plan_range(0, first, last);
    plan_range(1, first, last);
    plan_length = SHORT_TRACK;
    next_track(track);
endtask

task automatic wait_time(input realtime length);
    #(length);
endtask

task automatic wait_bist_done(input realtime limit);
    realtime deadline;

    deadline = $realtime + limit;
    while (bist_running && $realtime < deadline) begin
        #(100.0);
    end
    if (bist_running) begin
        bench_error($sformatf("bist_done not high %0.0f us after the start", limit / 1000.0));
    end
endtask

// a single-port macro takes one access a cycle, so the 5,120 accesses need as many cycles
task automatic check_bist_length();
    int cycles;

    cycles = $rtoi($ceil((bist_done_time - bist_start_time) / core_period));
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles < 5120 || cycles >= 12000) begin
        bench_error($sformatf("bist took %0d core cycles", cycles));
    end
endtask

task automatic expect_bist_result(input logic [1:0] pins, input logic [15:0] status, input string what);
    if ({bist_done, bist_fail} !== pins) begin
        bench_error($sformatf("%s: bist_done %b bist_fail %b", what, bist_done, bist_fail));
    end
    expect_register(ADDRESS_BIST_RESULT, 16'h0000);
    expect_register(ADDRESS_STATUS, status, 16'h003f);
endtask

task automatic check_counters();
    logic [6:0] base;

    for (int head = 0; head < 2; head++) begin
        base = (head == 0) ? ADDRESS_A_BLOCKS_GOOD : ADDRESS_B_BLOCKS_GOOD;
        if (!counts_exact[head]) begin
            bench_error($sformatf("bench: counters of head %0d are not known exactly", head));
        end
        expect_register(base, 16'(count_good[head]));
        expect_register(base + 7'd1, 16'(count_bad[head]));
        expect_register(base + 7'd2, 16'(count_violations[head]));
    end
endtask

task automatic run_workload();
    int track;

    case_name("workload: whole tracks on both heads at 80 MHz, fmt_ready high");
    start_chip(2'b11);
    for (int n = 0; n < 3; n++) begin
        plan_clear();
        plan_range(0, 0, 63);
        plan_range(1, 0, 63);
        next_track(track);
    end
    close_tracks();
    wait_bus_idle(200000.0);
    check_counters();

    if (halves_timed == 0 || frames_checked == 0) begin
        bench_error("workload measured no drain or no servo frame");
    end
    if (worst_drain > 2.0001) begin
        bench_error($sformatf("drain took %0.4f core cycles per byte", worst_drain));
    end
    $display("FIGURE drain_cycles_per_byte %0.3f", worst_drain);
    $display("FIGURE servo_latency_cycles %0.2f", worst_servo_latency);
endtask

task automatic run_bist();
    int          track;
    logic [15:0] data;

    case_name("bist refused with a finished half waiting and fmt_ready low");
    start_chip(2'b11);
    ready_mode = READY_LOW;
    short_track(0, 3, track);
    short_track(4, 7, track);
    wait_track_sample(track, 600);
    set_control(16'h0000);
    wait_time(3000.0);
    set_control(16'h0100);
    if (!bist_refused) begin
        bench_error("bench: the first start was expected to be refused");
    end
    spi_read(ADDRESS_STATUS, data);
    if (data[STATUS_BIST_REFUSED] !== 1'b1 || data[STATUS_BIST_BUSY] !== 1'b0 || data[STATUS_BIST_DONE] !== 1'b0 ||
        data[STATUS_STREAMER_IDLE] !== 1'b0) begin
        bench_error($sformatf("STATUS %h after a refused start with a half waiting", data));
    end
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
        bench_error($sformatf("bist_done %b bist_fail %b after a refused start", bist_done, bist_fail));
    end

    case_name("bist accepted once the streamer has drained");
    ready_mode = READY_HIGH;
    wait_bus_idle(100000.0);
    wait_time(2000.0);
    spi_write(ADDRESS_STATUS, 16'h0400);
    spi_write(ADDRESS_IRQ_ENABLE, 16'h1000);
    expect_register(ADDRESS_STATUS, 16'h0007, 16'h1f3f);
    set_control(16'h0100);
    if (!bist_running) begin
        bench_error("bench: the second start was expected to be accepted");
    end

    case_name("enable written during bist");
    set_control(16'h000f);
    spi_write(ADDRESS_STATUS, 16'h1000);
    spi_read(ADDRESS_STATUS, data);
    if (data[STATUS_BIST_BUSY] !== 1'b1 || data[STATUS_ENABLE_REFUSED] !== 1'b1 || data[STATUS_BIST_DONE] !== 1'b0) begin
        bench_error($sformatf("STATUS %h during bist after an enable write", data));
    end
    expect_register(ADDRESS_CONTROL, 16'h000c);
    set_control(16'h0000);
    wait_bist_done(150000.0);
    check_bist_length();

    case_name("bist result and status after the test");
    wait_time(100.0);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0 || irq !== 1'b1) begin
        bench_error($sformatf("after bist: bist_done %b bist_fail %b irq %b", bist_done, bist_fail, irq));
    end
    expect_register(ADDRESS_BIST_RESULT, 16'h0000);
    spi_read(ADDRESS_STATUS, data);
    if (data[5:3] !== 3'b010 || data[STATUS_BIST_FINISHED] !== 1'b1 || data[STATUS_ENABLE_REFUSED] !== 1'b1) begin
        bench_error($sformatf("STATUS %h after bist", data));
    end
    spi_write(ADDRESS_STATUS, 16'h1800);
    wait_time(200.0);
    if (irq !== 1'b0) begin
        bench_error("irq still high after its sticky bit was cleared");
    end

    case_name("no half streamed after bist without a fresh write");
    short_track(0, 7, track);
    short_track(8, 15, track);
    wait_track_sample(track, 600);
    set_control(16'h0003);
    plan_clear();
    plan_range(0, 10, 13);
    plan_range(1, 20, 23);
    plan_length = SHORT_TRACK;
    next_track(track);
    close_tracks();
    wait_bus_idle(100000.0);
    if (bist_done !== 1'b1) begin
        bench_error("bist_done did not hold until the next start");
    end

    case_name("a second self-test clears bist_done");
    wait_time(3000.0);
    set_control(16'h0000);
    wait_time(3000.0);
    set_control(16'h0100);
    wait_time(1000.0);
    if (bist_done !== 1'b0) begin
        bench_error("bist_done still high after an accepted start");
    end
    wait_bist_done(150000.0);
    check_bist_length();
    expect_bist_result(2'b10, 16'h0017, "after the second self-test");

    case_name("rst_n after a finished self-test");
    apply_reset(100.0);
    expect_bist_result(2'b00, 16'h0007, "after rst_n");

    case_name("self-test cut short by rst_n, then run again");
    set_control(16'h0100);
    wait_time(20000.0);
    expect_bist_result(2'b00, 16'h000f, "in mid-test");
    apply_reset(100.0);
    expect_bist_result(2'b00, 16'h0007, "after rst_n in mid-test");
    set_control(16'h0100);
    wait_bist_done(150000.0);
    check_bist_length();
    expect_bist_result(2'b10, 16'h0017, "after the test that followed rst_n");

    case_name("traffic after the self-tests");
    program_channels();
    set_control(16'h0003);
    short_track(0, 5, track);
    close_tracks();
    wait_bus_idle(100000.0);
    check_counters();
endtask

`include "detector_start.svh"

task automatic run_resets();
    int          track;
    int          switch_track;
    logic [15:0] data;
    logic [31:0] received;
    realtime     moment;
    int          valid_before;

    case_name("reset in mid-traffic");
    start_chip(2'b11);
    spi_write(ADDRESS_IRQ_ENABLE, 16'h0400);
    set_control(16'h0103);
    wait_time(500.0);
    if (irq !== 1'b1) begin
        bench_error("irq not high after a refused bist start");
    end
    short_track(0, 11, track);
    short_track(0, 11, track);
    wait_track_sample(track, WINDOW + 40);
    if (owed_track.size() == 0 || byte_position == 0 || frame_count == 0) begin
        bench_error("bench: the reset missed the traffic");
    end
    apply_reset(200.0);

    case_name("first SPI frame after rst_n");
    push_idle(3 * WINDOW + 64, 1'b1);
    spi_write(ADDRESS_PILOT_INC_1, pilot_increment_setting[0]);
    expect_register(ADDRESS_PILOT_INC_1, pilot_increment_setting[0]);
    expect_register(ADDRESS_CONTROL, 16'h0000);
    expect_register(ADDRESS_STATUS, 16'h0007);
    expect_register(ADDRESS_A_COEFFICIENT + 7'd3, 16'h0000);
    expect_register(ADDRESS_B_BLOCKS_GOOD, 16'h0000);

    case_name("first window after rst_n counts from the third or fourth afe_clk edge");
    valid_before = frames_valid;
    program_channels();
    set_control(16'h0003);
    while (frames_valid == valid_before && sample_index < 4 * WINDOW) begin
        @(sample_captured);
    end
    if (frames_valid == valid_before) begin
        bench_error("no servo frame with both heads valid after rst_n");
    end

    case_name("SPI frames cut by spi_cs_n");
    spi_frame(24, {1'b1, ADDRESS_PILOT_INC_2, 16'h1111, 8'h00}, 23, received);
    spi_frame(24, {1'b1, ADDRESS_PILOT_INC_2, 16'h2222, 8'h00}, 9, received);
    spi_frame(32, {1'b0, ADDRESS_PILOT_INC_2, 24'h000000}, 12, received);
    expect_register(ADDRESS_PILOT_INC_2, pilot_increment_setting[1]);
    spi_frame(24, {1'b1, ADDRESS_IRQ_ENABLE, 16'h0100, 8'h00}, 20, received);
    spi_write(ADDRESS_IRQ_ENABLE, 16'h0200);
    expect_register(ADDRESS_IRQ_ENABLE, 16'h0200);

    case_name("soft reset in mid-traffic");
    short_track(0, 11, track);
    short_track(0, 11, track);
    wait_track_sample(track, 1500);
    set_control(16'h0007);
    wait_time(3000.0);
    expect_register(ADDRESS_A_BLOCKS_GOOD, 16'h0000);
    expect_register(ADDRESS_A_BLOCKS_BAD, 16'h0000);
    expect_status_bit(STATUS_A_IDLE, 1'b1, "A_IDLE in soft reset");
    spi_read(ADDRESS_B_BLOCKS_GOOD, data);
    if (data < 16'd12) begin
        bench_error($sformatf("B_BLOCKS_GOOD %0d after a soft reset of head A", data));
    end

    case_name("first sample after soft reset release");
    plan_clear();
    plan_range(0, 0, 11);
    plan_range(1, 0, 11);
    plan_length = SHORT_TRACK;
    make_track(switch_track);
    moment = sample_time_ahead(track_planned_first - 1) - 8.0 * core_period - 0.5;
    wait_track_sample(track, track_length[track] - 300);
    allow_close_control = 1'b1;
    spi_write_at(moment, ADDRESS_CONTROL, 16'h0003);
    wait_track_sample(switch_track, 0);
    allow_close_control = 1'b0;
    if (writer_track[0] != switch_track) begin
        bench_error("bench: head A was expected to take a half at the first switch after release");
    end
    close_tracks();
    wait_bus_idle(100000.0);
    check_counters();
    detector_start_cases();
endtask

// a gap of -1 puts the head switch in the middle of block 63
task automatic head_switch_case(input int gap, input int first);
    int track;

    if (gap >= 0) begin
        case_name($sformatf("head switch %0d bit periods after the last block, afe_clk %0.1f ns", gap, afe_period));
    end else begin
        case_name($sformatf("head switch in mid-block, afe_clk %0.1f ns", afe_period));
    end
    plan_clear();
    plan_range(0, first, 63);
    plan_range(1, first, 63);
    if (gap >= 0) begin
        plan_postamble = gap + 3;
    end else begin
        plan_cut = plan_preamble + (63 - first) * BLOCK_BITS + 180;
    end
    next_track(track);
endtask

task automatic run_head_switch();
    int fast_gaps [5] = '{0, 10, 20, 40, -1};
    int slow_gaps [3] = '{0, 20, -1};

    start_chip(2'b11);
    for (int i = 0; i < 5; i++) begin
        head_switch_case(fast_gaps[i], 44 + 2 * (i % 3));
    end
    afe_period = 50.0;
    for (int i = 0; i < 3; i++) begin
        head_switch_case(slow_gaps[i], 48 + 2 * (i % 3));
    end
    close_tracks();
    wait_bus_idle(300000.0);
endtask

task automatic run_disable();
    int track;
    int a_offsets [2] = '{-160, 36};
    int b_offsets [2] = '{42, 48};

    start_chip(2'b11);
    plan_clear();
    plan_range(0, 0, 15);
    plan_range(1, 0, 15);
    next_track(track);

    for (int pair = 0; pair < 2; pair++) begin
        case_name($sformatf("disable head A %0d and head B %0d samples after a block end, streamer busy", a_offsets[pair], b_offsets[pair]));
        plan_clear();
        plan_range(0, 0, 15);
        plan_range(1, 0, 15);
        next_track(track);
        wait_track_sample(track, block_end[track][0][3] + a_offsets[pair] - 250);
        spi_write_at(sample_time_ahead(track_first[track] + block_end[track][0][3] + a_offsets[pair]), ADDRESS_CONTROL, 16'h0002);
        if (owed_track.size() == 0) begin
            bench_error("bench: head A disabled with the streamer idle");
        end
        expect_status_bit(STATUS_A_IDLE, 1'b1, "A_IDLE after disable");
        wait_track_sample(track, block_end[track][1][10] + b_offsets[pair] - 250);
        spi_write_at(sample_time_ahead(track_first[track] + block_end[track][1][10] + b_offsets[pair]), ADDRESS_CONTROL, 16'h0000);
        if (owed_track.size() == 0) begin
            bench_error("bench: head B disabled with the streamer idle");
        end
        wait_track_sample(track, 5000);
        set_control(16'h0003);

        case_name("re-enabled heads write the next track");
        plan_clear();
        plan_range(0, 0, 15);
        plan_range(1, 0, 15);
        next_track(track);
    end

    case_name("disable across a head switch");
    wait_track_sample(track, 5200);
    set_control(16'h0002);
    plan_clear();
    plan_range(0, 30, 33);
    plan_range(1, 0, 15);
    next_track(track);
    wait_track_sample(track, 1000);
    set_control(16'h0003);
    plan_clear();
    plan_range(0, 40, 43);
    plan_range(1, 0, 15);
    next_track(track);
    close_tracks();
    wait_bus_idle(100000.0);
    if (frames_one_head == 0) begin
        bench_error("no servo frame with one head flagged invalid");
    end
endtask

task automatic run_spi();
    logic [15:0] data;
    logic [9:0]  written;
    int          taps;

    case_name("write in the first frame after rst_n");
    apply_reset(100.0);
    spi_write(ADDRESS_PILOT_INC_1, 16'h1234);

    case_name("write, write, read, read back to back");
    spi_write(ADDRESS_PILOT_INC_2, 16'ha5c3);
    spi_write(ADDRESS_A_COEFFICIENT + 7'd3, 16'h02ab);
    expect_register(ADDRESS_PILOT_INC_1, 16'h1234);
    expect_register(ADDRESS_A_COEFFICIENT + 7'd3, 16'hfeab);
    expect_register(ADDRESS_PILOT_INC_2, 16'ha5c3);
    expect_register(ADDRESS_ID, 16'h5752);

    // the pilot results change with the first frame, 51 us after the reset
    case_name("reset values");
    for (int address = 'h0e; address <= 'h12; address++) begin
        expect_register(7'(address), 16'h0000);
    end
    if (frames_checked + windows.size() != 0) begin
        bench_error("bench: pilot results read after the first window");
    end
    expect_register(ADDRESS_CONTROL, 16'h0000);
    expect_register(ADDRESS_STATUS, 16'h0007);
    expect_register(ADDRESS_IRQ_ENABLE, 16'h0000);
    expect_register(ADDRESS_BIST_RESULT, 16'h0000);
    for (int address = 5; address <= 10; address++) begin
        expect_register(7'(address), 16'h0000);
    end

    case_name("reserved bits and unlisted addresses");
    spi_write(ADDRESS_CONTROL, 16'h00f0);
    expect_register(ADDRESS_CONTROL, 16'h0010);
    spi_write(ADDRESS_IRQ_ENABLE, 16'hffff);
    expect_register(ADDRESS_IRQ_ENABLE, 16'h7f00);
    spi_write(ADDRESS_IRQ_ENABLE, 16'h0000);
    spi_write(ADDRESS_ID, 16'hffff);
    expect_register(ADDRESS_ID, 16'h5752);
    spi_write(7'h0b, 16'hffff);
    expect_register(7'h0b, 16'h0000);
    spi_write(7'h13, 16'hffff);
    expect_register(7'h13, 16'h0000);
    spi_write(7'h7f, 16'hffff);
    expect_register(7'h7f, 16'h0000);

    case_name("coefficient taps read back sign extended, reserved taps read 0");
    for (int k = 0; k < COEFFICIENT_SLOTS; k++) begin
        spi_write(ADDRESS_A_COEFFICIENT + 7'(k), 16'((k * 97 + 517) & 16'h03ff));
    end
    taps = 0;
    for (int k = 0; k < COEFFICIENT_SLOTS; k++) begin
        spi_read(ADDRESS_A_COEFFICIENT + 7'(k), data);
        written = 10'((k * 97 + 517) & 16'h03ff);
        if (data == 16'h0000 && taps == 0) begin
            taps = k;
        end
        if (taps == 0 && data !== {{6{written[9]}}, written}) begin
            bench_error($sformatf("A_COEFFICIENT_%0d reads %h", k, data));
        end
        if (taps != 0 && data !== 16'h0000) begin
            bench_error($sformatf("reserved A_COEFFICIENT_%0d reads %h", k, data));
        end
    end
    $display("NOTE the equalizer has %0d taps", taps);
    if (taps < 6 || taps > 14) begin
        bench_error($sformatf("%0d equalizer taps", taps));
    end
    for (int k = 0; k < taps; k++) begin
        spi_write(ADDRESS_A_COEFFICIENT + 7'(k), 16'h0000);
    end

    case_name("frames with extra clocks");
    spi_write(ADDRESS_PILOT_INC_2, pilot_increment_setting[1], 5);
    spi_read(ADDRESS_PILOT_INC_2, data, 3);
    if (data !== pilot_increment_setting[1]) begin
        bench_error($sformatf("PILOT_INC_2 reads %h after a frame with extra clocks", data));
    end

    case_name("one access per frame around a self-test");
    set_control(16'h0100);
    spi_write(ADDRESS_STATUS, 16'h1000);
    wait_bist_done(150000.0);
    spi_read(ADDRESS_STATUS, data);
    if (data[STATUS_BIST_FINISHED] !== 1'b1 || data[STATUS_BIST_REFUSED] !== 1'b0) begin
        bench_error($sformatf("STATUS %h after one start and one early clear", data));
    end

    case_name("pilot result registers hold the last frame");
    program_channels();
    set_control(16'h0003);
    plan_clear();
    plan_preamble = 3 * WINDOW;
    next_track(taps);
    taps = frames_checked;
    while (frames_checked < taps + 2) begin
        @(sample_captured);
    end
    if (!last_frame_seen || last_frame_flags != 2'b11) begin
        bench_error($sformatf("bench: last frame flags %b", last_frame_flags));
    end
    expect_register(ADDRESS_PILOT_FLAGS, {14'h0000, last_frame_flags});
    expect_register(ADDRESS_A_DIFFERENCE, last_frame_fields[63:48]);
    expect_register(ADDRESS_A_DIFFERENCE + 7'd1, last_frame_fields[47:32]);
    expect_register(ADDRESS_A_DIFFERENCE + 7'd2, last_frame_fields[31:16]);
    expect_register(ADDRESS_A_DIFFERENCE + 7'd3, last_frame_fields[15:0]);
endtask

task automatic run_parity();
    int track;

    start_chip(2'b11);
    case_name("first track, blocks 0 to 11");
    plan_clear();
    plan_range(0, 0, 11);
    plan_range(1, 0, 11);
    plan_length = SHORT_TRACK;
    next_track(track);

    case_name("second track: block cut by a sync word, code violations, a repeated block");
    plan_clear();
    plan_range(0, 0, 7);
    plan_block(0, 8, FAULT_SHORT, 20);
    plan_block(0, 9);
    plan_block(0, 10, FAULT_VIOLATION, 17);
    plan_block(0, 11, FAULT_VIOLATION, 2);
    plan_block(0, 7);
    plan_range(1, 0, 11);
    plan_length = SHORT_TRACK;
    next_track(track);

    case_name("third track: header parity error in block 5, address out of range");
    plan_clear();
    plan_range(0, 0, 4);
    plan_block(0, 5, FAULT_PARITY);
    plan_block(0, 8'h45, FAULT_ADDRESS);
    plan_range(0, 6, 11);
    plan_range(1, 0, 4);
    plan_block(1, 5, FAULT_PARITY);
    plan_range(1, 6, 11);
    plan_length = SHORT_TRACK;
    next_track(track);
    close_tracks();
    wait_bus_idle(100000.0);
    check_counters();
endtask

task automatic run_ready();
    int          track;
    logic [15:0] data;

    start_chip(2'b11);
    case_name("fmt_ready dropped at every byte phase, with long stretches");
    ready_mode = READY_PHASES;
    short_track(0, 7, track);
    plan_clear();
    plan_range(0, 0, 30);
    plan_range(1, 0, 30);
    next_track(track);
    wait_track_sample(track, 10800);
    if (owed_track.size() != 0) begin
        bench_error("bench: the first track was not drained in time");
    end

    case_name("fmt_ready low across two head switches: overflow");
    ready_mode = READY_LOW;
    short_track(0, 7, track);
    short_track(8, 15, track);
    if (!overflow_seen[0] || !overflow_seen[1]) begin
        bench_error("bench: no overflow expected");
    end
    wait_track_sample(track, 300);
    spi_read(ADDRESS_STATUS, data);
    if (data[9:8] !== 2'b11 || data[STATUS_STREAMER_IDLE] !== 1'b0) begin
        bench_error($sformatf("STATUS %h after an overflow on both heads", data));
    end
    spi_write(ADDRESS_IRQ_ENABLE, 16'h0300);
    wait_time(200.0);
    if (irq !== 1'b1) begin
        bench_error("irq low with an overflow enabled");
    end
    spi_write(ADDRESS_STATUS, 16'h0300);
    wait_time(200.0);
    if (irq !== 1'b0) begin
        bench_error("irq high after the overflow bits were cleared");
    end
    ready_mode = READY_HIGH;
    wait_bus_idle(200000.0);

    case_name("the writers take a half again once one is free");
    short_track(16, 23, track);
    close_tracks();
    ready_mode = READY_PHASES;
    wait_bus_idle(300000.0);
    if (ready_drops < 2 * BLOCK_BYTES) begin
        bench_error($sformatf("bench: only %0d drops of fmt_ready", ready_drops));
    end
endtask

task automatic run_scramble();
    int track;

    start_chip(2'b11);
    case_name("payloads of 0xB5 on head A and 0x4A on head B, with a block in the gate-low gap");
    plan_clear();
    plan_decoy = 1'b1;
    plan_gap = 64;
    plan_range(0, 0, 11, 8'hb5);
    plan_range(1, 0, 11, 8'h4a);
    plan_length = SHORT_TRACK;
    next_track(track);

    case_name("payloads of 0x4A on head A and 0xB5 on head B");
    plan_clear();
    plan_range(0, 0, 11, 8'h4a);
    plan_range(1, 0, 11, 8'hb5);
    plan_length = SHORT_TRACK;
    next_track(track);
    close_tracks();
    wait_bus_idle(100000.0);
endtask

task automatic run_equalizer();
    int track;

    case_name("fourteen taps of both signs on an inverse channel, with detector ties");
    apply_reset(100.0);
    program_inverse(0, 1);
    inverse_channel = 1'b1;
    spi_write(ADDRESS_PILOT_INC_1, pilot_increment_setting[0]);
    spi_write(ADDRESS_PILOT_INC_2, pilot_increment_setting[1]);
    set_control(16'h0003);
    short_track(0, 11, track);
    short_track(12, 23, track);
    close_tracks();

    case_name("coefficient sets swapped between the heads");
    program_inverse(1, 0);
    short_track(24, 35, track);
    short_track(36, 47, track);
    close_tracks();
    wait_bus_idle(100000.0);
    check_counters();
    $display("NOTE detector ties: head A %0d, head B %0d", ties_made[0], ties_made[1]);
    if (ties_made[0] < 500 || ties_made[1] < 500) begin
        bench_error("bench: too few detector ties");
    end
endtask

task automatic run_test_mode();
    case_name("capture mode: the first window counts from the first core_clk edge after rst_n");
    test_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b0;
    afe_a_gate = 1'b1;
    afe_b_gate = 1'b1;
    for (int index = 0; index < CAPTURE_ORIGIN; index++) begin
        drive_capture_sample(index);
    end
    #(100.0);

    // samples change 2 ns after each core_clk edge, and rst_n rises 1 ns after one
    @(posedge core_clk);
    #(1.0);
    rst_n = 1'b1;
    capture_checking = 1'b1;
    #(1.0);
    for (int index = CAPTURE_ORIGIN; index < CAPTURE_SAMPLES; index++) begin
        drive_capture_sample(index);
        @(posedge core_clk);
        ring_time[index % RING] = $realtime;
        #(2.0);
    end
    capture_checking = 1'b0;
    if (capture_frames != 1) begin
        bench_error($sformatf("test mode: %0d servo frames for one window", capture_frames));
    end
endtask

// pins, STATUS and BIST_RESULT after a self-test that found the given macros faulty
task automatic check_bist_failure(input logic [9:0] faulty, input string what);
    logic [15:0] data;

    if (bist_done !== 1'b1 || bist_fail !== 1'b1 || irq !== 1'b1) begin
        bench_error($sformatf("%s: bist_done %b bist_fail %b irq %b", what, bist_done, bist_fail, irq));
    end
    spi_read(ADDRESS_BIST_RESULT, data);
    $display("NOTE %s: BIST_RESULT %h, expected %h", what, data, {6'd0, faulty});
    if (data !== {6'd0, faulty}) begin
        bench_error($sformatf("%s: BIST_RESULT %h, expected %h", what, data, {6'd0, faulty}));
    end
    spi_read(ADDRESS_STATUS, data);
    if (data[5:3] !== 3'b110 || data[STATUS_BIST_FINISHED] !== 1'b1) begin
        bench_error($sformatf("%s: STATUS %h", what, data));
    end
endtask

task automatic run_bist_fault();
    logic [9:0]  faulty;
    logic [15:0] data;

    faulty = faulty_macros();
    case_name($sformatf("self-test with faults in the macros of BIST_RESULT bits %03h", faulty));
    if (faulty == 10'd0) begin
        bench_error("bist_fault: no +macro_fault plusarg gives a macro a fault");
    end
    apply_reset(100.0);
    spi_write(ADDRESS_IRQ_ENABLE, 16'h1000);
    set_control(16'h0100);
    if (!bist_running) begin
        bench_error("bench: the start was expected to be accepted");
    end
    wait_bist_done(150000.0);
    check_bist_length();
    wait_time(100.0);
    check_bist_failure(faulty, "after the first self-test");

    case_name("a second self-test clears the result at its start and finds the same macros");
    spi_write(ADDRESS_STATUS, 16'h1000);
    wait_time(200.0);
    if (irq !== 1'b0) begin
        bench_error("irq still high after BIST_FINISHED was cleared");
    end
    set_control(16'h0100);
    if (!bist_running) begin
        bench_error("bench: the second start was expected to be accepted");
    end
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
        bench_error($sformatf("bist_done %b bist_fail %b right after an accepted start", bist_done, bist_fail));
    end
    spi_read(ADDRESS_STATUS, data);
    if (data[5:3] !== 3'b001) begin
        bench_error($sformatf("STATUS %h right after an accepted start", data));
    end
    expect_register(ADDRESS_BIST_RESULT, 16'h0000);
    wait_bist_done(150000.0);
    check_bist_length();
    wait_time(100.0);
    check_bist_failure(faulty, "after the second self-test");
endtask

task automatic expect_frame_bits(input logic [1:0] expected, input string what);
    logic [15:0] data;

    spi_read(ADDRESS_STATUS, data);
    if (data[STATUS_PILOT_MISSED:STATUS_PILOT_FRAME] !== expected) begin
        bench_error($sformatf("%s: STATUS %h, PILOT_MISSED and PILOT_FRAME %b, expected %b", what, data,
                              data[STATUS_PILOT_MISSED:STATUS_PILOT_FRAME], expected));
    end
endtask

task automatic run_pilot_frame();
    int      starts;
    realtime setting_edge;
    realtime predicted;
    realtime clock_edge;
    real     phase;
    int      shift;
    int      target;

    case_name("PILOT_FRAME and irq from rst_n to the first frame");
    apply_reset(100.0);
    push_idle(6 * WINDOW, 1'b1);
    irq_logging = 1'b1;
    irq_log_skip();
    starts = frame_starts;
    spi_write(ADDRESS_IRQ_ENABLE, 16'h2000);
    expect_register(ADDRESS_IRQ_ENABLE, 16'h2000);
    expect_frame_bits(2'b00, "before the first frame");
    check_irq_step(1'b0, 0.0, "PILOT_FRAME enabled before the first frame");
    program_channels();
    set_control(16'h0003);
    watch_frame(starts, "first frame", setting_edge);
    expect_frame_bits(2'b01, "after the first frame");

    case_name("clear of PILOT_FRAME, then the results and STATUS as firmware reads them");
    measure_spi_delay();
    expect_register(ADDRESS_PILOT_FLAGS, {14'h0000, last_frame_flags});
    expect_register(ADDRESS_A_DIFFERENCE, last_frame_fields[63:48]);
    expect_register(ADDRESS_A_DIFFERENCE + 7'd1, last_frame_fields[47:32]);
    expect_register(ADDRESS_A_DIFFERENCE + 7'd2, last_frame_fields[31:16]);
    expect_register(ADDRESS_A_DIFFERENCE + 7'd3, last_frame_fields[15:0]);
    expect_frame_bits(2'b00, "after the results were read");
    starts = frame_starts;
    check_irq_step(1'b0, 0.0, "reads after the clear");

    case_name("second frame sets PILOT_FRAME again, then each enable with PILOT_FRAME alone set");
    watch_frame(starts, "second frame", setting_edge);
    irq_write(ADDRESS_IRQ_ENABLE, 16'h4000, 1'b0, "PILOT_FRAME set, PILOT_MISSED enabled alone");
    irq_write(ADDRESS_IRQ_ENABLE, 16'h6000, 1'b1, "PILOT_FRAME set, both enabled");
    irq_write(ADDRESS_IRQ_ENABLE, 16'h0000, 1'b0, "PILOT_FRAME set, neither enabled");
    irq_write(ADDRESS_IRQ_ENABLE, 16'h4000, 1'b0, "PILOT_FRAME set, PILOT_MISSED enabled alone again");
    expect_frame_bits(2'b01, "after the second frame");

    // From here afe_clk runs at two core cycles, in a phase away from core_clk edges, so that each
    // window spans 8,192 core cycles and the next frame start can be predicted to the cycle.
    case_name("afe_clk locked to core_clk");
    do begin
        @(posedge afe_clk);
        clock_edge = $realtime + afe_duty * afe_period + (1.0 - afe_duty) * 2.0 * core_period;
        phase = (clock_edge - core_edge_from(clock_edge) + core_period) / core_period;
    end while (phase < 0.2 || phase > 0.4);
    #(1.0);
    afe_period = 2.0 * core_period;
    starts = frame_starts;

    case_name("third frame before the clear sets PILOT_MISSED, then each enable with both bits set");
    watch_frame(starts, "third frame", setting_edge);
    expect_frame_bits(2'b11, "after a frame with PILOT_FRAME still set");
    irq_write(ADDRESS_IRQ_ENABLE, 16'h0000, 1'b0, "both set, neither enabled");
    irq_write(ADDRESS_IRQ_ENABLE, 16'h2000, 1'b1, "both set, PILOT_FRAME enabled alone");
    irq_write(ADDRESS_IRQ_ENABLE, 16'h6000, 1'b1, "both set, both enabled");
    irq_write(ADDRESS_IRQ_ENABLE, 16'h4000, 1'b1, "both set, PILOT_MISSED enabled alone");
    irq_write(ADDRESS_STATUS, 16'h4000, 1'b0, "PILOT_MISSED cleared, enabled alone");
    expect_frame_bits(2'b01, "after PILOT_MISSED was cleared");

    // afe_clk stays low for whole core cycles once, which moves the next frame start onto a servo_clk edge
    case_name("clear of PILOT_FRAME written in the cycle in which a frame starts, on a servo_clk edge");
    shift = last_frame_delay % 4;
    @(posedge afe_clk);
    #(1.0);
    afe_low_extra = real'(shift) * core_period;
    predicted = setting_edge + real'(WINDOW) * afe_period + real'(shift) * core_period;
    starts = frame_starts;
    spi_write_timed(ADDRESS_STATUS, 16'h2000, predicted - real'(spi_delay_cycles - 0.5) * core_period, clock_edge);
    if (setting_edge >= 0.0 && (clock_edge + real'(spi_delay_cycles) * core_period > predicted + 0.01 ||
                                clock_edge + real'(spi_delay_cycles) * core_period < predicted - 0.01)) begin
        bench_error("bench: the clear was not placed on the predicted frame start");
    end
    watch_frame(starts, "frame that meets the clear", setting_edge);
    if (setting_edge >= 0.0 && (setting_edge > predicted + 0.01 || setting_edge < predicted - 0.01)) begin
        bench_error($sformatf("frame set its bits at %t, not at %t, a whole number of windows after the frame before", setting_edge, predicted));
    end
    expect_frame_bits(2'b11, "after a clear in the frame start's cycle");

    case_name("soft reset of each channel keeps both bits and their enables");
    irq_write(ADDRESS_IRQ_ENABLE, 16'h6000, 1'b1, "both set, both enabled");
    set_control(16'h0007);
    expect_frame_bits(2'b11, "in head A soft reset");
    expect_register(ADDRESS_IRQ_ENABLE, 16'h6000);
    set_control(16'h000b);
    expect_frame_bits(2'b11, "in head B soft reset");
    expect_register(ADDRESS_IRQ_ENABLE, 16'h6000);
    set_control(16'h0003);
    check_irq_step(1'b1, 0.0, "soft resets");

    case_name("each enable with PILOT_MISSED alone set");
    irq_write(ADDRESS_STATUS, 16'h2000, 1'b1, "PILOT_FRAME cleared, both enabled");
    irq_write(ADDRESS_IRQ_ENABLE, 16'h2000, 1'b0, "PILOT_MISSED set, PILOT_FRAME enabled alone");
    irq_write(ADDRESS_IRQ_ENABLE, 16'h4000, 1'b1, "PILOT_MISSED set, PILOT_MISSED enabled alone");
    irq_write(ADDRESS_IRQ_ENABLE, 16'h0000, 1'b0, "PILOT_MISSED set, neither enabled");
    irq_write(ADDRESS_IRQ_ENABLE, 16'h2000, 1'b0, "PILOT_MISSED set, PILOT_FRAME enabled alone again");
    expect_frame_bits(2'b10, "after PILOT_FRAME was cleared");

    // the next frame takes a servo_clk phase not met so far, where one is left
    case_name("rst_n in mid-frame with both bits and both enables set");
    target = 4;
    for (int delay = 3; delay >= 1; delay--) begin
        if (frame_delay_seen[delay] == 0) begin
            target = delay;
        end
    end
    shift = (last_frame_delay + 4 - target) % 4;
    @(posedge afe_clk);
    #(1.0);
    afe_low_extra = real'(shift) * core_period;
    predicted = setting_edge + real'(WINDOW) * afe_period + real'(shift) * core_period;
    starts = frame_starts;
    spi_write_timed(ADDRESS_IRQ_ENABLE, 16'h6000, predicted + real'(2.5 - spi_delay_cycles) * core_period, clock_edge);
    watch_frame(starts, "fifth frame", setting_edge);
    wait_until(frame_start_time + 30.0 * 4.0 * core_period);
    if (servo_frame !== 1'b1 || irq !== 1'b1) begin
        bench_error($sformatf("bench: rst_n was to fall in a frame with irq high: servo_frame %b irq %b", servo_frame, irq));
    end
    afe_period = 12.5;
    apply_reset(200.0);
    irq_log_skip();
    expect_register(ADDRESS_STATUS, 16'h0007);
    expect_register(ADDRESS_IRQ_ENABLE, 16'h0000);
    check_irq_step(1'b0, 0.0, "after rst_n");

    case_name("IRQ_ENABLE written in the first SPI frame after rst_n");
    apply_reset(100.0);
    push_idle(WINDOW + 100, 1'b1);
    irq_log_skip();
    starts = frame_starts;
    spi_write(ADDRESS_IRQ_ENABLE, 16'h2000);
    expect_register(ADDRESS_IRQ_ENABLE, 16'h2000);
    expect_register(ADDRESS_STATUS, 16'h0007);
    watch_frame(starts, "first frame after rst_n", setting_edge);
    irq_write(ADDRESS_STATUS, 16'h2000, 1'b0, "PILOT_FRAME cleared");
    expect_register(ADDRESS_STATUS, 16'h0007);
    $display("NOTE frames with servo_frame delays of 1, 2, 3 and 4 core cycles: %0d %0d %0d %0d",
             frame_delay_seen[1], frame_delay_seen[2], frame_delay_seen[3], frame_delay_seen[4]);
    if (frame_delay_seen[1] == 0 || frame_delay_seen[2] == 0 || frame_delay_seen[3] == 0 || frame_delay_seen[4] == 0) begin
        bench_error("bench: not every servo_clk phase was met by a frame start");
    end
endtask
