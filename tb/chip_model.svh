// register addresses and STATUS bits
localparam logic [6:0] ADDRESS_ID = 7'h00;
localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
localparam logic [6:0] ADDRESS_STATUS = 7'h02;
localparam logic [6:0] ADDRESS_IRQ_ENABLE = 7'h03;
localparam logic [6:0] ADDRESS_BIST_RESULT = 7'h04;
localparam logic [6:0] ADDRESS_A_BLOCKS_GOOD = 7'h05;
localparam logic [6:0] ADDRESS_A_BLOCKS_BAD = 7'h06;
localparam logic [6:0] ADDRESS_A_VIOLATIONS = 7'h07;
localparam logic [6:0] ADDRESS_B_BLOCKS_GOOD = 7'h08;
localparam logic [6:0] ADDRESS_B_BLOCKS_BAD = 7'h09;
localparam logic [6:0] ADDRESS_B_VIOLATIONS = 7'h0a;
localparam logic [6:0] ADDRESS_PILOT_INC_1 = 7'h0c;
localparam logic [6:0] ADDRESS_PILOT_INC_2 = 7'h0d;
localparam logic [6:0] ADDRESS_A_DIFFERENCE = 7'h0e;
localparam logic [6:0] ADDRESS_PILOT_FLAGS = 7'h12;
localparam logic [6:0] ADDRESS_A_COEFFICIENT = 7'h20;
localparam logic [6:0] ADDRESS_B_COEFFICIENT = 7'h30;

localparam int STATUS_A_IDLE = 0;
localparam int STATUS_B_IDLE = 1;
localparam int STATUS_STREAMER_IDLE = 2;
localparam int STATUS_BIST_BUSY = 3;
localparam int STATUS_BIST_DONE = 4;
localparam int STATUS_BIST_FAIL = 5;
localparam int STATUS_A_OVERFLOW = 8;
localparam int STATUS_B_OVERFLOW = 9;
localparam int STATUS_BIST_REFUSED = 10;
localparam int STATUS_ENABLE_REFUSED = 11;
localparam int STATUS_BIST_FINISHED = 12;
localparam int STATUS_PILOT_FRAME = 13;
localparam int STATUS_PILOT_MISSED = 14;

realtime run_change_time [2][$];
logic    run_change_value [2][$];

// halves the streamer owes, in bus order, and the position in the first
int   owed_track [$];
int   owed_head [$];
int   byte_position = 0;
int   writer_track [2] = '{-1, -1};
int   streamer_held [2] = '{0, 0};
logic overflow_seen [2] = '{1'b0, 1'b0};
realtime last_switch_time = -1.0e12;

// registers and run state after the writes so far; CONTROL writes are kept 3 us away from head
// switches, because what the writer does at a switch is only known once the marker reaches it
realtime last_control_time = -1.0e12;
realtime last_stop_time = -1.0e12;
logic    allow_close_control = 1'b0;
logic [3:0]  control_model = 4'h0;
logic        irq_low_model = 1'b0;
realtime     irq_low_change_time = -1.0e12;
logic        running_now [2] = '{1'b0, 1'b0};
logic        bist_running = 1'b0;
logic        bist_refused = 1'b0;
realtime     bist_start_time = 0.0;

// sticky STATUS bits 14:8 that the chip must have set, and their interrupt enables
logic [6:0] sticky_model = 7'd0;
logic [6:0] irq_enable_model = 7'd0;
realtime    frame_clear_time = -1.0e12;

// channel counters since the last reset of each head, and whether they are known exactly
int   count_good [2] = '{0, 0};
int   count_bad [2] = '{0, 0};
int   count_violations [2] = '{0, 0};
logic counts_exact [2] = '{1'b1, 1'b1};
int   current_track = -1;

function automatic void restart_chip_model();
    for (int head = 0; head < 2; head++) begin
        run_change_time[head].delete();
        run_change_value[head].delete();
        writer_track[head] = -1;
        streamer_held[head] = 0;
        overflow_seen[head] = 1'b0;
        running_now[head] = 1'b0;
        count_good[head] = 0;
        count_bad[head] = 0;
        count_violations[head] = 0;
        counts_exact[head] = 1'b1;
    end
    owed_track.delete();
    owed_head.delete();
    byte_position = 0;
    last_switch_time = -1.0e12;
    last_control_time = -1.0e12;
    last_stop_time = -1.0e12;
    allow_close_control = 1'b0;
    control_model = 4'h0;
    irq_low_model = 1'b0;
    irq_low_change_time = -1.0e12;
    bist_running = 1'b0;
    bist_refused = 1'b0;
    bist_start_time = 0.0;
    sticky_model = 7'd0;
    irq_enable_model = 7'd0;
    frame_clear_time = -1.0e12;
    current_track = -1;
endfunction

function automatic void set_running(input int head, input logic value, input realtime moment);
    if (running_now[head] != value) begin
        run_change_time[head].push_back(moment);
        run_change_value[head].push_back(value);
        running_now[head] = value;
        if (!value) begin
            if (writer_track[head] >= 0) begin
                counts_exact[head] = 1'b0;
            end
            writer_track[head] = -1;
            last_stop_time = moment;
        end else if (blocks_ahead(head)) begin
            counts_exact[head] = 1'b0;
        end
    end
endfunction

function automatic void control_written(input logic [15:0] data, input realtime moment);
    logic [1:0] enables;

    last_control_time = moment;
    if (moment - last_switch_time < 3000.0 && !allow_close_control) begin
        bench_error("bench: CONTROL written less than 3 us after a head switch");
    end
    enables = data[1:0];
    if (bist_running && enables != 2'b00) begin
        enables = 2'b00;
        sticky_model[3] = 1'b1;
    end
    if (data[8]) begin
        if (!bist_running && control_model[1:0] == 2'b00 && enables == 2'b00 && owed_track.size() == 0 &&
            writer_track[0] < 0 && writer_track[1] < 0 && moment - last_stop_time > 2000.0) begin
            bist_running = 1'b1;
            bist_start_time = moment;
        end else begin
            bist_refused = 1'b1;
            sticky_model[2] = 1'b1;
        end
    end
    control_model = {data[3:2], enables};
    if (data[4] != irq_low_model) begin
        irq_low_change_time = moment;
    end
    irq_low_model = data[4];
    set_running(0, enables[0] && !data[2], moment);
    set_running(1, enables[1] && !data[3], moment);
    for (int head = 0; head < 2; head++) begin
        if (data[2 + head]) begin
            count_good[head] = 0;
            count_bad[head] = 0;
            count_violations[head] = 0;
            counts_exact[head] = 1'b1;
        end
    end
endfunction

function automatic void register_written(input logic [6:0] address, input logic [15:0] data, input realtime moment);
    case (address)
        ADDRESS_CONTROL: control_written(data, moment);
        ADDRESS_PILOT_INC_1: begin
            pilot_increment_model[0] = data;
            increment_change_time = moment;
        end
        ADDRESS_PILOT_INC_2: begin
            pilot_increment_model[1] = data;
            increment_change_time = moment;
        end
        ADDRESS_STATUS: begin
            sticky_model = sticky_model & ~data[14:8];
            if (data[STATUS_PILOT_FRAME]) begin
                frame_clear_time = moment;
            end
        end
        ADDRESS_IRQ_ENABLE: irq_enable_model = data[14:8];
        default: begin
            if (address >= ADDRESS_A_COEFFICIENT && address < ADDRESS_A_COEFFICIENT + 7'(EQUALIZER_TAPS)) begin
                chip_taps[0][address - ADDRESS_A_COEFFICIENT] = int'($signed(data[9:0]));
            end
            if (address >= ADDRESS_B_COEFFICIENT && address < ADDRESS_B_COEFFICIENT + 7'(EQUALIZER_TAPS)) begin
                chip_taps[1][address - ADDRESS_B_COEFFICIENT] = int'($signed(data[9:0]));
            end
        end
    endcase
endfunction

// irq follows a write of IRQ_LOW some cycles after its 24th bit, so an edge close behind one may still be of the old polarity
function automatic logic irq_polarity_settled();
    return $realtime - irq_low_change_time > RUN_MARGIN_CYCLES * core_period;
endfunction

// a clear of PILOT_FRAME acts some cycles after its 24th bit, so a frame start close behind it may still set PILOT_MISSED
function automatic logic frame_flag_held();
    return sticky_model[5] || $realtime - frame_clear_time < RUN_MARGIN_CYCLES * core_period;
endfunction

// halves handed over and taken at a head switch
function automatic void switch_halves(input int track);
    last_switch_time = $realtime;
    if ($realtime - last_control_time < 3000.0 && !allow_close_control) begin
        bench_error("bench: CONTROL written less than 3 us before a head switch");
    end
    for (int head = 0; head < 2; head++) begin
        if (writer_track[head] >= 0) begin
            owed_track.push_back(writer_track[head]);
            owed_head.push_back(head);
            streamer_held[head]++;
            count_good[head] += track_good[writer_track[head]][head];
            count_bad[head] += track_bad[writer_track[head]][head];
            count_violations[head] += track_violations[writer_track[head]][head];
            if (!track_counts_exact[writer_track[head]][head]) begin
                counts_exact[head] = 1'b0;
            end
        end
    end
    current_track = track;
    for (int head = 0; head < 2; head++) begin
        writer_track[head] = -1;
        if (running_now[head]) begin
            if (streamer_held[head] < 2) begin
                writer_track[head] = track;
            end else begin
                overflow_seen[head] = 1'b1;
                sticky_model[head] = 1'b1;
                counts_exact[head] = 1'b0;
                if (owed_head.size() > 0 && owed_head[0] == head && byte_position > 0 && HALF_BYTES - byte_position < 400) begin
                    bench_error("bench: overflow at a head switch too close to the end of a half");
                end
            end
        end
    end
endfunction

function automatic logic state_at(input int head, input realtime moment);
    logic value = 1'b0;

    for (int i = 0; i < run_change_time[head].size(); i++) begin
        if (run_change_time[head][i] <= moment) begin
            value = run_change_value[head][i];
        end
    end
    return value;
endfunction

function automatic logic changed_within(input int head, input realtime low, input realtime high);
    for (int i = 0; i < run_change_time[head].size(); i++) begin
        if (run_change_time[head][i] > low && run_change_time[head][i] <= high) begin
            return 1'b1;
        end
    end
    return 1'b0;
endfunction

// 1 when the channel surely ran for the whole span, 0 when it surely stopped in it, else 2
function automatic logic [1:0] run_expect(input int head, input realtime start, input realtime finish);
    realtime margin;
    realtime moment;

    margin = RUN_MARGIN_CYCLES * core_period;
    if (state_at(head, start - margin) && !changed_within(head, start - margin, finish)) begin
        return 2'd1;
    end
    if (!changed_within(head, start - margin, start) && !state_at(head, start)) begin
        return 2'd0;
    end
    for (int i = 0; i < run_change_time[head].size(); i++) begin
        moment = run_change_time[head][i] + margin;
        if (moment >= start && moment <= finish && !changed_within(head, moment - margin, moment) && !state_at(head, moment)) begin
            return 2'd0;
        end
    end
    return 2'd2;
endfunction

// a block of the current track still to come on this head
function automatic logic blocks_ahead(input int head);
    int count;

    if (current_track < 0 || track_first[current_track] < 0) begin
        return 1'b0;
    end
    count = (head == 0) ? plan_count[current_track][0] : plan_count[current_track][1];
    for (int i = 0; i < count; i++) begin
        if (track_first[current_track] + block_end[current_track][head][i] - BLOCK_BITS > sample_index) begin
            return 1'b1;
        end
    end
    return 1'b0;
endfunction
