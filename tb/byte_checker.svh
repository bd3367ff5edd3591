localparam int READY_HIGH = 0;
localparam int READY_LOW = 1;
localparam int READY_PHASES = 2;

logic    block_missing = 1'b0;
int      bytes_received = 0;
int      halves_received = 0;
int      halves_timed = 0;
real     worst_drain = 0.0;
longint  half_first_cycle = 0;
logic    half_ready_dropped = 1'b0;
int      ready_low_run = 0;
int      ready_high_run = 0;

int   ready_mode = READY_HIGH;
int   ready_hold = 0;
int   ready_phase = 0;
int   ready_drops = 0;
logic ready_next = 1'b1;

function automatic void restart_byte_checker();
    block_missing = 1'b0;
    bytes_received = 0;
    halves_received = 0;
    halves_timed = 0;
    worst_drain = 0.0;
    half_first_cycle = 0;
    half_ready_dropped = 1'b0;
    ready_low_run = 0;
    ready_high_run = 0;
    ready_mode = READY_HIGH;
    ready_hold = 0;
    ready_phase = 0;
    ready_drops = 0;
    ready_next = 1'b1;
    fmt_ready = 1'b1;
endfunction

function automatic void bytes_reset_monitor();
    owed_track.delete();
    owed_head.delete();
    byte_position = 0;
    writer_track[0] = -1;
    writer_track[1] = -1;
    streamer_held[0] = 0;
    streamer_held[1] = 0;
    ready_low_run = 0;
    ready_high_run = 0;
endfunction

function automatic void check_byte(input logic [7:0] data, input logic block_start);
    int         track;
    int         head;
    int         block;
    int         index;
    int         kind;
    logic [7:0] expected;

    if (owed_track.size() == 0) begin
        bench_error($sformatf("byte %h on the bus with no finished half owed", data));
        return;
    end
    track = owed_track[0];
    head = owed_head[0];
    block = byte_position / BLOCK_BYTES;
    index = byte_position % BLOCK_BYTES;
    kind = expect_kind[track][head][block];

    if (byte_position == 0) begin
        half_first_cycle = core_cycles;
        half_ready_dropped = 1'b0;
    end
    if (block_start !== (index == 0)) begin
        bench_error($sformatf("fmt_block_start %b at byte %0d of block %0d, head %0d, track %0d", block_start, index, block, head, track));
    end
    if (index == 0) begin
        block_missing = (kind == EXPECT_EITHER) ? data[7] : (kind == EXPECT_MISSING);
        if (kind == EXPECT_EITHER) begin
            $display("NOTE block %0d of track %0d, head %0d, came %s", block, track, head, data[7] ? "missing" : "whole");
        end
        expected = {block_missing, head[0], block[5:0]};
    end else begin
        expected = block_missing ? 8'h00 : expect_data[track][head][block][index];
    end
    if (data !== expected) begin
        bench_error($sformatf("byte %0d of block %0d, head %0d, track %0d: %h, expected %h%s", index, block, head, track, data, expected,
                              (kind == EXPECT_MISSING) ? " (missing)" : ""));
        for (int older = 0; older < track; older++) begin
            if (index > 1 && expect_kind[older][head][block] != EXPECT_MISSING && expect_data[older][head][block][index] == data) begin
                $display("NOTE the byte equals that of block %0d in the older track %0d", block, older);
            end
        end
    end

    bytes_received++;
    byte_position++;
    if (byte_position == HALF_BYTES) begin
        if (!half_ready_dropped) begin
            halves_timed++;
            if (real'(core_cycles - half_first_cycle) / real'(HALF_BYTES - 1) > worst_drain) begin
                worst_drain = real'(core_cycles - half_first_cycle) / real'(HALF_BYTES - 1);
            end
        end
        halves_received++;
        streamer_held[head]--;
        void'(owed_track.pop_front());
        void'(owed_head.pop_front());
        byte_position = 0;
    end
endfunction

// byte bus, sampled on the rising edge of fmt_clk
always @(posedge fmt_clk) begin
    if (judging && rst_n) begin
        if (snap_fmt_ready) begin
            ready_high_run++;
            ready_low_run = 0;
        end else begin
            ready_low_run++;
            ready_high_run = 0;
            if (byte_position > 0) begin
                half_ready_dropped = 1'b1;
            end
        end

        if ($isunknown(snap_fmt_valid)) begin
            bench_error("fmt_valid unknown");
        end else if (snap_fmt_valid) begin
            if ($isunknown({snap_fmt_data, snap_fmt_block_start})) begin
                bench_error("byte bus unknown with fmt_valid");
            end
            if (ready_low_run >= 4) begin
                bench_error($sformatf("byte %0d edges after fmt_ready fell", ready_low_run));
            end
            check_byte(snap_fmt_data, snap_fmt_block_start);
        end else if (byte_position > 0 && ready_high_run >= 4) begin
            bench_error($sformatf("no byte with fmt_ready high for %0d edges in mid-half (byte %0d)", ready_high_run, byte_position));
        end
        update_ready(snap_fmt_valid === 1'b1);
    end
end

// formatter model: fmt_ready changes shortly after each rising edge of fmt_clk
function automatic void update_ready(input logic took_byte);
    int index;

    index = (byte_position + HALF_BYTES - 1) % BLOCK_BYTES;
    case (ready_mode)
        READY_LOW: ready_next = 1'b0;
        READY_PHASES: begin
            if (ready_hold > 0) begin
                ready_hold--;
                ready_next = (ready_hold == 0);
            end else if (took_byte && index == ready_phase) begin
                ready_drops++;
                ready_phase = (ready_phase + 1) % BLOCK_BYTES;
                ready_hold = (ready_drops % 40 == 0) ? $urandom_range(600, 200) : $urandom_range(12, 1);
                ready_next = 1'b0;
            end else begin
                ready_next = 1'b1;
            end
        end
        default: ready_next = 1'b1;
    endcase
endfunction

initial begin : formatter
    forever begin
        @(posedge fmt_clk);
        #(2.0);
        fmt_ready = ready_next;
    end
end

task automatic wait_bus_idle(input realtime limit);
    realtime deadline;

    deadline = $realtime + limit;
    while ((owed_track.size() > 0) && $realtime < deadline) begin
        #(100.0);
    end
    if (owed_track.size() > 0) begin
        bench_error($sformatf("%0d finished halves not sent within %0.0f us", owed_track.size(), limit / 1000.0));
    end
endtask
