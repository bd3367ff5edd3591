// samples change at a random time within the input window, 1.5 ns to 5.6 ns after the edge
localparam int AFE_DRIVE_EARLIEST_PS = 1500;
localparam int AFE_DRIVE_LATEST_PS = 5600;
realtime afe_drive_delay = 2.0;
localparam logic [15:0] NO_TRACK = 16'hffff;

typedef struct packed {
    logic        first;
    logic [15:0] track;
    logic [1:0]  bits;
    logic [1:0]  gate;
    logic [1:0]  comma;
} tape_entry_t;

tape_entry_t tape [$];
int          sample_index = -1;
logic        counting = 1'b0;
int          next_pop_index = 0;
int          track_first [MAX_TRACKS];
int          filler_position = 0;
logic [9:0]  driven_window [2] = '{10'h000, 10'h000};
int          pattern_origin [2];
int          track_planned_first = -1;
event        sample_captured;

function automatic void restart_sample_driver();
    tape.delete();
    sample_index = -1;
    counting = 1'b0;
    next_pop_index = 0;
    for (int i = 0; i < MAX_TRACKS; i++) begin
        track_first[i] = -1;
    end
    filler_position = 0;
    driven_window[0] = 10'h000;
    driven_window[1] = 10'h000;
    track_planned_first = -1;
endfunction

// two heads of the planned track, padded to one length, onto the end of the tape
function automatic int push_track();
    int          track;
    int          length;
    int          first_index;
    int          tail;
    tape_entry_t entry;

    track = tracks_built;
    if (track >= MAX_TRACKS) begin
        bench_error("bench: too many tracks for the records");
        return 0;
    end
    for (int head = 0; head < 2; head++) begin
        build_head(head, track);
        pattern_origin[head] = build_bit[head].size() - plan_postamble;
    end

    length = (build_bit[0].size() > build_bit[1].size()) ? build_bit[0].size() : build_bit[1].size();
    if (length < plan_length) begin
        length = plan_length;
    end
    if (plan_cut >= 0) begin
        length = plan_cut;
    end
    for (int head = 0; head < 2; head++) begin
        while (build_bit[head].size() > length) begin
            void'(build_bit[head].pop_back());
            void'(build_gate[head].pop_back());
            void'(build_comma[head].pop_back());
        end
        while (build_bit[head].size() < length) begin
            put_bit(head, pattern_bit(build_bit[head].size() - pattern_origin[head]), 1'b1);
        end
        settle_head(head, track, length);
        check_commas(head, track);
    end

    // room for the pulse ahead of the first sample, read with the gate high as the marker may fall there
    while (tape.size() < 8) begin
        entry = '{first: 1'b0, track: NO_TRACK, bits: {2{pattern_bit(filler_position)}}, gate: 2'b11, comma: 2'b00};
        filler_position++;
        tape.push_back(entry);
    end

    // keep the new marker clear of a window end, so that the frame of that window is never in doubt
    first_index = next_pop_index + tape.size();
    if (counting && !switch_pending() && window_end_near(first_index)) begin
        tail = tape.size();
        for (int i = 0; i < 8; i++) begin
            entry = (tail >= 4) ? tape[tail - 4 + (i % 4)] : '{first: 1'b0, track: NO_TRACK, bits: 2'b00, gate: 2'b00, comma: 2'b00};
            entry.first = 1'b0;
            entry.comma = 2'b00;
            tape.push_back(entry);
        end
    end

    track_planned_first = next_pop_index + tape.size();
    for (int i = 0; i < length; i++) begin
        entry.first = (i == 0);
        entry.track = track[15:0];
        entry.bits = {build_bit[1][i], build_bit[0][i]};
        entry.gate = {build_gate[1][i], build_gate[0][i]};
        entry.comma = {build_comma[1][i], build_comma[0][i]};
        tape.push_back(entry);
    end
    track_first[track] = -1;
    track_length[track] = length;
    tracks_built++;
    return track;
endfunction

// samples with no head switch, to keep windows running between tracks
function automatic void push_idle(input int count, input logic gate);
    tape_entry_t entry;

    for (int i = 0; i < count; i++) begin
        entry.first = 1'b0;
        entry.track = NO_TRACK;
        entry.bits = {2{pattern_bit(i)}};
        entry.gate = {2{gate}};
        entry.comma = 2'b00;
        tape.push_back(entry);
    end
endfunction

function automatic logic switch_pending();
    for (int i = 0; i < tape.size(); i++) begin
        if (tape[i].first) begin
            return 1'b1;
        end
    end
    return switch_first >= 0;
endfunction

function automatic void capture_samples();
    if (!rst_n) begin
        counting = 1'b0;
        return;
    end
    if (!counting) begin
        counting = 1'b1;
        sample_index = 0;
        servo_restart();
    end else begin
        sample_index++;
    end
    ring_sample[0][sample_index % RING] = afe_a_sample;
    ring_sample[1][sample_index % RING] = afe_b_sample;
    ring_time[sample_index % RING] = $realtime;
    if (afe_a_gate !== 1'b1) begin
        last_gate_low[0] = sample_index;
    end
    if (afe_b_gate !== 1'b1) begin
        last_gate_low[1] = sample_index;
    end
    servo_sample(sample_index);
endfunction

task automatic drive_samples();
    tape_entry_t entry;

    if (tape.size() > 0) begin
        entry = tape.pop_front();
    end else begin
        entry.first = 1'b0;
        entry.track = NO_TRACK;
        entry.bits = {2{pattern_bit(filler_position)}};
        entry.gate = 2'b00;
        entry.comma = 2'b00;
        filler_position++;
    end
    next_pop_index = sample_index + 2;
    if (entry.first && counting) begin
        track_first[entry.track] = sample_index + 1;
    end

    for (int head = 0; head < 2; head++) begin
        driven_window[head] = {driven_window[head][8:0], entry.bits[head]};
        if (entry.gate[head] && !entry.comma[head] && (driven_window[head] == COMMA_NEGATIVE || driven_window[head] == COMMA_POSITIVE)) begin
            bench_error($sformatf("bench: stray comma on head %0d before sample %0d", head, sample_index + 1));
        end
    end
    afe_a_sample = read_back(0, entry.bits[0]);
    afe_b_sample = read_back(1, entry.bits[1]);
    afe_a_gate = entry.gate[0];
    afe_b_gate = entry.gate[1];

    // the new track starts three samples on, so the pulse rises half a period from now
    if (tape.size() > 2 && tape[2].first) begin
        raise_head_switch(tape[2].track);
    end
endtask

task automatic raise_head_switch(input logic [15:0] track);
    fork
        begin
            #(afe_period / 2.0 - afe_drive_delay);
            head_switch = 1'b1;
            if (counting) begin
                servo_head_switch(sample_index);
                switch_halves(int'(track));
            end
            #(3.0 * afe_period);
            head_switch = 1'b0;
        end
    join_none
endtask

initial begin : sample_driver
    for (int i = 0; i < MAX_TRACKS; i++) begin
        track_first[i] = -1;
    end
    forever begin
        @(posedge afe_clk);

        // test mode captures on core_clk, and its run drives the samples itself
        if (test_mode !== 1'b1) begin
            capture_samples();
            -> sample_captured;
            afe_drive_delay = real'($urandom_range(AFE_DRIVE_LATEST_PS, AFE_DRIVE_EARLIEST_PS)) / 1000.0;
            #(afe_drive_delay);
            drive_samples();
        end
    end
end

// tracks are built by one process, because the simulator copies a function into each of its callers
logic track_request = 1'b0;
int   track_made = 0;

task automatic make_track(output int track);
    track_request = 1'b1;
    wait (track_request == 1'b0);
    track = track_made;
endtask

initial begin : track_maker
    forever begin
        wait (track_request == 1'b1);
        track_made = push_track();
        track_request = 1'b0;
    end
end

task automatic wait_samples(input int count);
    repeat (count) @(sample_captured);
endtask

task automatic wait_track_sample(input int track, input int offset);
    while (!(track_first[track] >= 0 && sample_index >= track_first[track] + offset)) begin
        @(sample_captured);
    end
endtask

function automatic realtime sample_time_ahead(input int index);
    return ring_time[sample_index % RING] + real'(index - sample_index) * afe_period;
endfunction
