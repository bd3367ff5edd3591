localparam int WINDOW = 4096;
localparam int RING = 8192;
localparam int GROUPS = WINDOW / 16;
localparam int FRAME_BITS = 68;
localparam real SERVO_LATENCY_LIMIT = 26.0;

// the run state of a channel is known to within this many core cycles of a CONTROL write
localparam real RUN_MARGIN_CYCLES = 40.0;

typedef struct packed {
    logic [31:0] segment;
    logic [31:0] ordinal;
    logic        candidate;
    logic [31:0] end_index;
    logic [63:0] end_ps;
    logic [1:0]  valid_a;
    logic [1:0]  valid_b;
    logic        fields_known;
    logic [15:0] a_difference;
    logic [15:0] a_sum;
    logic [15:0] b_difference;
    logic [15:0] b_sum;
} window_t;

logic [5:0] ring_sample [2][RING];
realtime    ring_time [RING];
int         last_gate_low [2] = '{-1, -1};
int         cosine_table [64];
int         sine_table [64];

int   segment_id = 0;
int   segment_start [2] = '{0, 0};
logic segment_alive [2] = '{1'b0, 1'b0};
int   switch_first = -1;
int   last_switch_sample = -100000;

window_t     windows [$];
logic [15:0] pilot_increment_model [2] = '{16'h0000, 16'h0000};
realtime     increment_change_time = -1.0e12;
logic [FRAME_BITS-1:0] frame_shift = '0;
int      frame_count = 0;
logic    frame_rising = 1'b0;
realtime frame_rise_time = 0.0;
int      frames_checked = 0;
int      frames_one_head = 0;
int      frames_valid = 0;
real     worst_servo_latency = 0.0;
logic [1:0]  last_frame_flags = 2'b00;
logic [63:0] last_frame_fields = '0;
logic        last_frame_seen = 1'b0;

function automatic void restart_servo_checker();
    for (int head = 0; head < 2; head++) begin
        last_gate_low[head] = -1;
        segment_start[head] = 0;
        segment_alive[head] = 1'b0;
        pilot_increment_model[head] = 16'h0000;
    end
    segment_id = 0;
    switch_first = -1;
    last_switch_sample = -100000;
    windows.delete();
    increment_change_time = -1.0e12;
    frame_shift = '0;
    frame_count = 0;
    frame_rising = 1'b0;
    frame_rise_time = 0.0;
    frames_checked = 0;
    frames_one_head = 0;
    frames_valid = 0;
    worst_servo_latency = 0.0;
    last_frame_flags = 2'b00;
    last_frame_fields = '0;
    last_frame_seen = 1'b0;
endfunction

function automatic void build_pilot_tables();
    for (int q = 0; q < 64; q++) begin
        cosine_table[q] = $rtoi($floor(127.0 * $cos(6.283185307179586 * real'(q) / 64.0) + 0.5));
        sine_table[q] = $rtoi($floor(127.0 * $sin(6.283185307179586 * real'(q) / 64.0) + 0.5));
    end
endfunction

// difference and sum of one head over the window that ends with sample last
function automatic logic [31:0] pilot_result(input int head, input int last);
    longint in_phase [2];
    longint quadrature [2];
    longint amplitude [2];
    longint larger;
    longint smaller;
    longint difference;
    longint sum;
    int     group_sum;
    int     first;
    logic [15:0] phase;

    first = last - WINDOW + 1;
    for (int t = 0; t < 2; t++) begin
        in_phase[t] = 0;
        quadrature[t] = 0;
    end
    for (int m = 0; m < GROUPS; m++) begin
        group_sum = 0;
        for (int i = 0; i < 16; i++) begin
            group_sum += int'($signed(ring_sample[head][(first + 16 * m + i) % RING]));
        end
        for (int t = 0; t < 2; t++) begin
            phase = 16'(m * int'(pilot_increment_model[t]));
            in_phase[t] += longint'(group_sum) * longint'(cosine_table[phase[15:10]]);
            quadrature[t] += longint'(group_sum) * longint'(sine_table[phase[15:10]]);
        end
    end
    for (int t = 0; t < 2; t++) begin
        if (in_phase[t] < 0) begin
            in_phase[t] = -in_phase[t];
        end
        if (quadrature[t] < 0) begin
            quadrature[t] = -quadrature[t];
        end
        larger = (in_phase[t] > quadrature[t]) ? in_phase[t] : quadrature[t];
        smaller = (in_phase[t] > quadrature[t]) ? quadrature[t] : in_phase[t];
        amplitude[t] = larger + smaller / 2;
    end
    difference = (amplitude[0] - amplitude[1]) >>> 8;
    sum = (amplitude[0] + amplitude[1]) >>> 8;
    if (difference > 32767) begin
        difference = 32767;
    end
    if (difference < -32768) begin
        difference = -32768;
    end
    if (sum > 65535) begin
        sum = 65535;
    end
    return {difference[15:0], sum[15:0]};
endfunction

function automatic void make_window(input int last, input int candidate);
    window_t     record;
    logic [31:0] result;
    logic [1:0]  running;
    realtime     start;
    realtime     finish;
    realtime     margin;

    start = ring_time[(last - WINDOW + 1) % RING];
    finish = ring_time[last % RING];
    margin = RUN_MARGIN_CYCLES * core_period;
    record.segment = segment_id;
    record.ordinal = (last - segment_start[candidate] + 1) / WINDOW;
    record.candidate = candidate[0];
    record.end_index = last;
    record.end_ps = longint'(finish * 1000.0);
    running = run_expect(0, start, finish);
    record.valid_a = (last_gate_low[0] >= last - WINDOW + 1) ? 2'd0 : running;
    running = run_expect(1, start, finish);
    record.valid_b = (last_gate_low[1] >= last - WINDOW + 1) ? 2'd0 : running;
    record.fields_known = (increment_change_time < start - margin) || (increment_change_time > finish + margin);
    result = pilot_result(0, last);
    record.a_difference = result[31:16];
    record.a_sum = result[15:0];
    result = pilot_result(1, last);
    record.b_difference = result[31:16];
    record.b_sum = result[15:0];
    windows.push_back(record);
endfunction

// the afe_clk side leaves reset on the second or third edge after rst_n rises,
// so the first sample counted is the third or the fourth
function automatic void servo_restart();
    windows.delete();
    segment_id++;
    segment_start[0] = 2;
    segment_start[1] = 3;
    segment_alive[0] = 1'b1;
    segment_alive[1] = 1'b1;
    switch_first = -1;
    last_gate_low[0] = -1;
    last_gate_low[1] = -1;
endfunction

function automatic void servo_sample(input int index);
    if (switch_first >= 0 && index == switch_first) begin
        segment_id++;
        segment_start[0] = index;
        segment_start[1] = index + 1;
        segment_alive[0] = 1'b1;
        segment_alive[1] = 1'b1;
        switch_first = -1;
    end
    for (int c = 0; c < 2; c++) begin
        if (segment_alive[c] && index >= segment_start[c] + WINDOW - 1 && (index - segment_start[c] + 1) % WINDOW == 0) begin
            make_window(index, c);
        end
    end
endfunction

// next window end of any live hypothesis from index on
function automatic logic window_end_near(input int first_sample);
    int next_end;

    for (int c = 0; c < 2; c++) begin
        if (segment_alive[c]) begin
            next_end = segment_start[c] + WINDOW - 1;
            while (next_end < first_sample - 3) begin
                next_end += WINDOW;
            end
            if (next_end <= first_sample + 1) begin
                return 1'b1;
            end
        end
    end
    return 1'b0;
endfunction

// the marker falls on the second or third sample after the pulse is seen by afe_clk
function automatic void servo_head_switch(input int index);
    if (window_end_near(index + 4)) begin
        bench_error($sformatf("bench: head switch at sample %0d is too close to a window end", index + 4));
    end
    if (index + 4 - last_switch_sample < WINDOW) begin
        bench_error($sformatf("bench: head switches %0d samples apart", index + 4 - last_switch_sample));
    end
    last_switch_sample = index + 4;
    switch_first = index + 3;
endfunction

function automatic logic field_match(input logic [1:0] expected, input logic seen);
    return (expected == 2'd2) || (expected[0] == seen);
endfunction

function automatic logic frame_matches(input window_t record, input logic [FRAME_BITS-1:0] frame);
    logic a_valid;
    logic b_valid;

    a_valid = frame[64];
    b_valid = frame[65];
    if (frame[67:66] != 2'b00 || !field_match(record.valid_a, a_valid) || !field_match(record.valid_b, b_valid)) begin
        return 1'b0;
    end
    if (record.fields_known && a_valid && (frame[63:48] != record.a_difference || frame[47:32] != record.a_sum)) begin
        return 1'b0;
    end
    if (record.fields_known && b_valid && (frame[31:16] != record.b_difference || frame[15:0] != record.b_sum)) begin
        return 1'b0;
    end
    return 1'b1;
endfunction

function automatic void drop_front_window();
    logic [31:0] segment;
    logic [31:0] ordinal;

    segment = windows[0].segment;
    ordinal = windows[0].ordinal;
    while (windows.size() > 0 && windows[0].segment == segment && windows[0].ordinal == ordinal) begin
        void'(windows.pop_front());
    end
    while (windows.size() > 0 && windows[0].segment == segment_id && !segment_alive[windows[0].candidate]) begin
        void'(windows.pop_front());
    end
endfunction

function automatic void servo_frame_done(input logic [FRAME_BITS-1:0] frame, input realtime rise);
    window_t     record;
    int          group;
    int          match;
    int          match_count;
    real         latency;
    logic [31:0] result;

    if (windows.size() == 0) begin
        bench_error($sformatf("servo frame %h with no window", frame));
        return;
    end
    group = 1;
    if (windows.size() > 1 && windows[1].segment == windows[0].segment && windows[1].ordinal == windows[0].ordinal) begin
        group = 2;
    end

    // the later of two matching hypotheses is taken, which gives the shorter latency
    match = -1;
    match_count = 0;
    for (int i = 0; i < group; i++) begin
        if (real'(windows[i].end_ps) / 1000.0 <= rise && frame_matches(windows[i], frame)) begin
            match = i;
            match_count++;
        end
    end

    if (match < 0) begin
        record = windows[0];
        bench_error($sformatf("servo frame for the window ending at sample %0d: flags %b A %h %h B %h %h, expected valid %0d %0d A %h %h B %h %h",
                              record.end_index, frame[67:64], frame[63:48], frame[47:32], frame[31:16], frame[15:0],
                              record.valid_a, record.valid_b, record.a_difference, record.a_sum, record.b_difference, record.b_sum));
        for (int offset = -8; offset <= 8; offset++) begin
            result = pilot_result(0, record.end_index + offset);
            if (offset != 0 && frame[64] && result == frame[63:32]) begin
                $display("NOTE head A of that frame matches the window ending %0d samples later", offset);
            end
        end
    end else begin
        record = windows[match];
        latency = (rise - real'(record.end_ps) / 1000.0) / core_period;
        if (latency > worst_servo_latency) begin
            worst_servo_latency = latency;
        end
        if (latency > SERVO_LATENCY_LIMIT + 0.001) begin
            bench_error($sformatf("servo frame %0.2f core cycles after the window ending at sample %0d", latency, record.end_index));
        end
        if (group == 2 && match_count == 1 && record.segment == segment_id) begin
            segment_alive[!record.candidate] = 1'b0;
        end
        frames_checked++;
        if (frame[65] != frame[64]) begin
            frames_one_head++;
        end
        if (frame[65] && frame[64]) begin
            frames_valid++;
        end
    end
    last_frame_flags = frame[65:64];
    last_frame_fields = frame[63:0];
    last_frame_seen = 1'b1;
    drop_front_window();
endfunction

// a window has ended and its frame has not started yet
function automatic logic frame_due();
    return windows.size() > 0 && frame_count == 0 && !frame_rising && $realtime >= real'(windows[0].end_ps) / 1000.0;
endfunction

// servo link, sampled on the rising edge of servo_clk
always @(posedge servo_frame) begin
    if (judging && rst_n) begin
        frame_rising = 1'b1;
        frame_rise_time = $realtime;
    end
end

always @(posedge servo_clk) begin
    if (judging && rst_n) begin
        if (snap_servo_frame !== 1'b1) begin
            if (snap_servo_frame !== 1'b0 || snap_servo_data !== 1'b0) begin
                bench_error($sformatf("servo link outside a frame: frame %b data %b", snap_servo_frame, snap_servo_data));
            end
            if (frame_count > 0 && frame_count < FRAME_BITS) begin
                bench_error($sformatf("servo frame of %0d bits", frame_count));
            end
            frame_count = 0;
            frame_rising = 1'b0;
        end else begin
            if ($isunknown(snap_servo_data)) begin
                bench_error("servo_data unknown in a frame");
            end
            frame_shift = {frame_shift[FRAME_BITS-2:0], snap_servo_data === 1'b1};
            frame_count++;
            if (frame_count == FRAME_BITS) begin
                servo_frame_done(frame_shift, frame_rise_time);
            end
            if (frame_count == FRAME_BITS + 1) begin
                bench_error("servo frame longer than 68 bits");
            end
        end
    end
end

// a window whose frame has not started in time
always @(posedge core_clk) begin
    if (judging && rst_n && windows.size() > 0 && frame_count == 0 && !frame_rising) begin
        if ($realtime > real'(windows[0].end_ps) / 1000.0 + afe_period + SERVO_LATENCY_LIMIT * core_period + 0.001) begin
            bench_error($sformatf("no servo frame within %0.0f core cycles of the window ending at sample %0d",
                                  SERVO_LATENCY_LIMIT, windows[0].end_index));
            drop_front_window();
        end
    end
end

function automatic void servo_reset_monitor();
    windows.delete();
    frame_count = 0;
    frame_rising = 1'b0;
    switch_first = -1;
    last_switch_sample = -100000;
    segment_alive[0] = 1'b0;
    segment_alive[1] = 1'b0;
endfunction
