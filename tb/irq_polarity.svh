localparam logic [15:0] CONTROL_IRQ_LOW = 16'h0010;

function automatic logic [15:0] with_polarity(input logic [15:0] control, input logic low);
    return low ? (control | CONTROL_IRQ_LOW) : (control & ~CONTROL_IRQ_LOW);
endfunction

// frame bits set a few cycles ahead of servo_frame, with neither enabled
task automatic wait_frame_start(input string what);
    int starts;
    int limit;

    starts = frame_starts;
    limit = sample_index + 2 * WINDOW;
    while (frame_starts == starts && sample_index < limit) begin
        @(sample_captured);
    end
    if (frame_starts == starts) begin
        bench_error($sformatf("%s: no servo frame", what));
    end
    wait_time(100.0);
    check_irq_step(irq_expected, 0.0, what);
endtask

// one sticky bit enabled under one polarity, IRQ_LOW flipped while it is pending, then cleared under the other
task automatic sticky_polarity(input int bit_index, input logic low, input logic [15:0] control, input string name);
    logic [15:0] mask;
    int          starts;

    case_name($sformatf("%s with its enable, IRQ_LOW %b, then %b while pending, cleared with IRQ_LOW %b", name, low, !low, !low));
    mask = 16'h0001 << bit_index;
    starts = frame_starts;
    if (!sticky_model[bit_index - STATUS_A_OVERFLOW]) begin
        bench_error($sformatf("bench: %s is not set ahead of its case", name));
    end
    irq_write(ADDRESS_CONTROL, with_polarity(control, low), low, $sformatf("IRQ_LOW %b ahead of %s", low, name));
    expect_status_bit(bit_index, 1'b1, name);

    irq_write(ADDRESS_IRQ_ENABLE, mask, !low, $sformatf("%s enabled with IRQ_LOW %b", name, low));
    irq_write(ADDRESS_CONTROL, with_polarity(control, !low), low, $sformatf("IRQ_LOW written %b with %s pending", !low, name));
    expect_register(ADDRESS_CONTROL, with_polarity(control, !low));
    irq_write(ADDRESS_STATUS, mask, !low, $sformatf("%s cleared with IRQ_LOW %b", name, !low));
    expect_status_bit(bit_index, 1'b0, $sformatf("%s after its clear", name));
    irq_write(ADDRESS_IRQ_ENABLE, 16'h0000, !low, $sformatf("enable of %s cleared", name));

    if (bit_index >= STATUS_PILOT_FRAME && frame_starts != starts) begin
        bench_error($sformatf("bench: a servo frame started during the case of %s", name));
    end
endtask

task automatic empty_track(output int track);
    plan_clear();
    plan_length = SHORT_TRACK;
    next_track(track);
endtask

task automatic run_irq_polarity();
    int          track;
    logic [15:0] patterns [9] = '{16'h0001, 16'h0002, 16'h0004, 16'h0008, 16'h0010, 16'h001f, 16'hfee0, 16'hffff, 16'h0000};
    logic [15:0] soft_reset;

    case_name("irq and CONTROL after rst_n");
    apply_reset(100.0);
    irq_logging = 1'b1;
    irq_log_skip();
    expect_register(ADDRESS_CONTROL, 16'h0000);
    check_irq_step(1'b0, 0.0, "after rst_n");

    case_name("core cycle in which a write loads, from a clear of BIST_REFUSED");
    spi_write(ADDRESS_IRQ_ENABLE, 16'h0400);
    set_control(16'h0101);
    set_control(16'h0000);
    if (!sticky_model[STATUS_BIST_REFUSED - STATUS_A_OVERFLOW]) begin
        bench_error("bench: the start was expected to be refused");
    end
    check_irq_step(1'b1, -1.0, "BIST_REFUSED set with its enable");
    measure_spi_delay(STATUS_BIST_REFUSED);
    irq_write(ADDRESS_IRQ_ENABLE, 16'h0000, 1'b0, "enable of BIST_REFUSED cleared");

    case_name("IRQ_LOW with nothing pending");
    irq_write(ADDRESS_CONTROL, CONTROL_IRQ_LOW, 1'b1, "IRQ_LOW set");
    expect_register(ADDRESS_CONTROL, CONTROL_IRQ_LOW);
    irq_write(ADDRESS_CONTROL, 16'h0000, 1'b0, "IRQ_LOW cleared");
    expect_register(ADDRESS_CONTROL, 16'h0000);

    case_name("each CONTROL bit written and read back, BIST_START and reserved bits read 0");
    foreach (patterns[i]) begin
        irq_write(ADDRESS_CONTROL, patterns[i], patterns[i][4], $sformatf("CONTROL written %h", patterns[i]));
        expect_register(ADDRESS_CONTROL, patterns[i] & 16'h001f);
    end

    case_name("soft reset of each channel keeps IRQ_LOW, with and without an interrupt pending");
    if (!sticky_model[STATUS_BIST_REFUSED - STATUS_A_OVERFLOW]) begin
        bench_error("bench: BIST_REFUSED was expected to be set");
    end
    irq_write(ADDRESS_CONTROL, 16'h0013, 1'b1, "both channels enabled with IRQ_LOW");
    for (int pending = 0; pending < 2; pending++) begin
        if (pending == 1) begin
            irq_write(ADDRESS_IRQ_ENABLE, 16'h0400, 1'b0, "BIST_REFUSED enabled with IRQ_LOW set");
        end
        for (int head = 0; head < 2; head++) begin
            soft_reset = 16'h0004 << head;
            irq_write(ADDRESS_CONTROL, 16'h0013 | soft_reset, pending == 0, $sformatf("soft reset of head %0d, IRQ_LOW set", head));
            expect_register(ADDRESS_CONTROL, 16'h0013 | soft_reset);
            irq_write(ADDRESS_CONTROL, 16'h0013, pending == 0, $sformatf("soft reset of head %0d released", head));
            expect_register(ADDRESS_CONTROL, 16'h0013);
        end
    end
    irq_write(ADDRESS_IRQ_ENABLE, 16'h0000, 1'b1, "enable of BIST_REFUSED cleared with IRQ_LOW set");
    irq_write(ADDRESS_CONTROL, 16'h0000, 1'b0, "channels disabled, IRQ_LOW cleared");

    sticky_polarity(STATUS_BIST_REFUSED, 1'b0, 16'h0000, "BIST_REFUSED");
    irq_write(ADDRESS_CONTROL, 16'h0111, 1'b1, "start with head A enabled, refused");
    irq_write(ADDRESS_CONTROL, 16'h0010, 1'b1, "head A disabled");
    sticky_polarity(STATUS_BIST_REFUSED, 1'b1, 16'h0000, "BIST_REFUSED");

    // a self-test sets ENABLE_REFUSED and BIST_FINISHED, and each is checked once in each polarity
    for (int run = 0; run < 2; run++) begin
        case_name($sformatf("self-test %0d with IRQ_LOW %b, enables written while it runs", run + 1, run[0]));
        wait_time(2100.0);
        irq_write(ADDRESS_CONTROL, with_polarity(16'h0100, run[0]), run[0], "self-test started");
        if (!bist_running) begin
            bench_error("bench: the start was expected to be accepted");
        end
        irq_write(ADDRESS_CONTROL, with_polarity(16'h0003, run[0]), run[0], "enables written during the self-test");
        expect_register(ADDRESS_CONTROL, with_polarity(16'h0000, run[0]));
        wait_bist_done(150000.0);
        wait_time(100.0);
        check_irq_step(run[0], 0.0, "self-test finished, nothing enabled");
        sticky_polarity(STATUS_ENABLE_REFUSED, run[0], 16'h0000, "ENABLE_REFUSED");
        sticky_polarity(STATUS_BIST_FINISHED, !run[0], 16'h0000, "BIST_FINISHED");
    end

    // a frame sets PILOT_FRAME, and PILOT_MISSED when PILOT_FRAME is still set; each case fits between two frames
    wait_frame_start("frame ahead of PILOT_FRAME");
    sticky_polarity(STATUS_PILOT_FRAME, 1'b0, 16'h0000, "PILOT_FRAME");
    irq_write(ADDRESS_STATUS, 16'h4000, 1'b1, "PILOT_MISSED cleared, not enabled");
    wait_frame_start("frame that sets PILOT_FRAME alone");
    wait_frame_start("frame that sets PILOT_MISSED");
    sticky_polarity(STATUS_PILOT_MISSED, 1'b1, 16'h0000, "PILOT_MISSED");
    wait_frame_start("frame ahead of PILOT_FRAME again");
    sticky_polarity(STATUS_PILOT_FRAME, 1'b1, 16'h0000, "PILOT_FRAME");
    wait_frame_start("frame ahead of PILOT_MISSED again");
    sticky_polarity(STATUS_PILOT_MISSED, 1'b0, 16'h0000, "PILOT_MISSED");

    // fmt_ready low holds both halves of each head in the streamer, so every head switch from the third on overflows
    case_name("overflow of both heads with fmt_ready low");
    program_channels();
    irq_write(ADDRESS_CONTROL, 16'h0013, 1'b1, "both channels enabled with IRQ_LOW");
    ready_mode = READY_LOW;
    for (int n = 0; n < 3; n++) begin
        empty_track(track);
    end
    if (!overflow_seen[0] || !overflow_seen[1]) begin
        bench_error("bench: an overflow was expected on both heads");
    end
    wait_time(3100.0);
    check_irq_step(1'b1, 0.0, "overflow, not enabled");
    sticky_polarity(STATUS_A_OVERFLOW, 1'b1, 16'h0003, "A_OVERFLOW");
    sticky_polarity(STATUS_B_OVERFLOW, 1'b0, 16'h0003, "B_OVERFLOW");
    empty_track(track);
    wait_time(3100.0);
    check_irq_step(1'b1, 0.0, "second overflow, not enabled");
    sticky_polarity(STATUS_A_OVERFLOW, 1'b0, 16'h0003, "A_OVERFLOW");
    sticky_polarity(STATUS_B_OVERFLOW, 1'b1, 16'h0003, "B_OVERFLOW");

    case_name("rst_n in mid-traffic with IRQ_LOW set and irq high");
    ready_mode = READY_HIGH;
    wait_bus_idle(300000.0);
    irq_write(ADDRESS_CONTROL, 16'h0013, 1'b1, "IRQ_LOW set ahead of rst_n");
    short_track(0, 11, track);
    short_track(0, 11, track);
    wait_track_sample(track, WINDOW + 40);
    if (owed_track.size() == 0 || byte_position == 0 || frame_count == 0) begin
        bench_error("bench: the reset missed the traffic");
    end
    if (irq !== 1'b1) begin
        bench_error("bench: rst_n was to fall with irq high");
    end
    apply_reset(200.0);
    irq_log_skip();
    expect_register(ADDRESS_CONTROL, 16'h0000);
    expect_register(ADDRESS_STATUS, 16'h0007);
    check_irq_step(1'b0, 0.0, "from rst_n to the reads after it");

    case_name("IRQ_LOW written in the first SPI frame after rst_n");
    irq_write(ADDRESS_CONTROL, CONTROL_IRQ_LOW, 1'b1, "IRQ_LOW set ahead of rst_n");
    apply_reset(100.0);
    irq_log_skip();
    irq_write(ADDRESS_CONTROL, CONTROL_IRQ_LOW, 1'b1, "IRQ_LOW set in the first frame");
    expect_register(ADDRESS_CONTROL, CONTROL_IRQ_LOW);
    irq_write(ADDRESS_CONTROL, 16'h0000, 1'b0, "IRQ_LOW cleared");
endtask
