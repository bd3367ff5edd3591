// capture mode runs every domain on core_clk with the reset synchronizers
// bypassed, so the first sample counted is the one on the first core_clk edge
// after rst_n rises
localparam int CAPTURE_ORIGIN = 16;
localparam int CAPTURE_SAMPLES = CAPTURE_ORIGIN + WINDOW + 400;

logic    capture_checking = 1'b0;
logic    capture_bits [$];
int      capture_frames = 0;
realtime capture_frame_rise = 0.0;

function automatic void restart_test_mode();
    capture_checking = 1'b0;
    capture_bits.delete();
    capture_frames = 0;
    capture_frame_rise = 0.0;
endfunction

// the first and last 16 samples of the window sit at one extreme and the
// samples around it near the other, so a window that starts s samples early
// moves the sum of its samples by 63 s, and one that starts late by 47 s
function automatic logic [5:0] capture_sample(input int head, input int index);
    int position;

    position = index - CAPTURE_ORIGIN;
    if (position < 0) begin
        return (head == 0) ? 6'sd31 : -6'sd32;
    end
    if (position >= WINDOW) begin
        return (head == 0) ? 6'sd15 : -6'sd16;
    end
    if (position < 16 || position >= WINDOW - 16) begin
        return (head == 0) ? -6'sd32 : 6'sd31;
    end
    if (head == 0) begin
        return 6'(int'($urandom_range(31, 0)) - 24);
    end
    return 6'(int'($urandom_range(31, 0)) - 8);
endfunction

task automatic drive_capture_sample(input int index);
    ring_sample[0][index % RING] = capture_sample(0, index);
    ring_sample[1][index % RING] = capture_sample(1, index);
    afe_a_sample = ring_sample[0][index % RING];
    afe_b_sample = ring_sample[1][index % RING];
endtask

function automatic void capture_frame_done();
    logic [FRAME_BITS-1:0] frame;
    logic [31:0]           expected [2];
    logic [31:0]           seen [2];
    int                    span;
    int                    last;
    real                   latency;

    capture_frames++;
    if (capture_bits.size() % FRAME_BITS != 0) begin
        bench_error($sformatf("test mode: servo frame of %0d servo_clk cycles, not a multiple of %0d bits", capture_bits.size(), FRAME_BITS));
        return;
    end

    // in test mode servo_clk is core_clk, so each bit spans a whole number of its cycles
    span = capture_bits.size() / FRAME_BITS;
    for (int bit_number = 0; bit_number < FRAME_BITS; bit_number++) begin
        for (int k = 1; k < span; k++) begin
            if (capture_bits[bit_number * span + k] !== capture_bits[bit_number * span]) begin
                bench_error($sformatf("test mode: frame bit %0d changes within its %0d servo_clk cycles", bit_number, span));
                return;
            end
        end
        frame[FRAME_BITS - 1 - bit_number] = capture_bits[bit_number * span];
    end

    last = CAPTURE_ORIGIN + WINDOW - 1;
    latency = (capture_frame_rise - ring_time[last % RING]) / core_period;
    $display("NOTE test mode: frame of %0d servo_clk cycles a bit, %0.2f core cycles after the window", span, latency);
    if (latency < 0.0 || latency > SERVO_LATENCY_LIMIT + 0.001) begin
        bench_error($sformatf("test mode: servo frame %0.2f core cycles after the window ended", latency));
    end

    // both channels are disabled from rst_n, so neither result is valid
    expected[0] = pilot_result(0, last);
    expected[1] = pilot_result(1, last);
    seen[0] = frame[63:32];
    seen[1] = frame[31:0];
    if (frame[67:64] !== 4'b0000) begin
        bench_error($sformatf("test mode: servo frame flags %b with both channels disabled", frame[67:64]));
    end
    for (int head = 0; head < 2; head++) begin
        if (seen[head] !== expected[head]) begin
            bench_error($sformatf("test mode: head %s difference %h sum %h, expected %h %h for the window from the first core_clk edge after rst_n",
                                  (head == 0) ? "A" : "B", seen[head][31:16], seen[head][15:0], expected[head][31:16], expected[head][15:0]));
            for (int offset = -CAPTURE_ORIGIN; offset <= CAPTURE_ORIGIN; offset++) begin
                if (offset != 0 && pilot_result(head, last + offset) == seen[head]) begin
                    $display("NOTE head %s matches the window that starts %0d samples later", (head == 0) ? "A" : "B", offset);
                end
            end
        end
    end
    if (seen[0] === expected[0] && seen[1] === expected[1] && frame[67:64] === 4'b0000) begin
        frames_checked++;
    end
endfunction

always @(posedge servo_frame) begin
    if (capture_checking) begin
        capture_frame_rise = $realtime;
    end
end

always @(posedge servo_clk) begin
    if (capture_checking) begin
        if (snap_servo_frame === 1'b1) begin
            if ($isunknown(snap_servo_data)) begin
                bench_error("test mode: servo_data unknown in a frame");
            end
            capture_bits.push_back(snap_servo_data);
        end else if (snap_servo_frame === 1'b0) begin
            if (snap_servo_data !== 1'b0) begin
                bench_error($sformatf("test mode: servo_data %b outside a frame", snap_servo_data));
            end
            if (capture_bits.size() > 0) begin
                capture_frame_done();
                capture_bits.delete();
            end
        end else begin
            bench_error("test mode: servo_frame unknown");
        end
    end
end
