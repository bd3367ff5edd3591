module track_streamer (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        div2_clk,
    input  logic        a_handover,
    input  logic        a_handover_half,
    input  logic        b_handover,
    input  logic        b_handover_half,
    output logic        stream_head,
    output logic        stream_half,
    output logic [5:0]  stream_block,
    output logic [2:0]  stream_word,
    output logic        stream_read,
    output logic        stream_table_read,
    output logic        stream_release,
    input  logic [31:0] a_stream_data,
    input  logic [31:0] b_stream_data,
    input  logic        a_table_grant,
    input  logic        b_table_grant,
    input  logic [7:0]  a_table_aux,
    input  logic [7:0]  b_table_aux,
    input  logic        a_block_present,
    input  logic        b_block_present,
    output logic [7:0]  fmt_data,
    output logic        fmt_valid,
    output logic        fmt_block_start,
    input  logic        fmt_ready,
    output logic        idle
);

    // Head B's half is queued two core cycles after its handover, so that head
    // A's half of the same head switch is queued first. Both markers fall on
    // the same FIFO entry, but each channel's write pointer crosses to core_clk
    // through synchronizers of its own. Each pointer change reaches them within
    // one core period of the afe_clk edge (the crossing's bound in the
    // constraints), so the two channels take it at most two core edges apart.
    // The channels are alike from the FIFO on and keep that distance, so head
    // A's handover comes at most two cycles after head B's, while a handover of
    // another head switch is at least 4,096 afe_clk periods away. In a cycle
    // with both, head A takes the entry first.
    logic [1:0] b_wait;
    logic [1:0] b_wait_half;
    logic       b_queue;
    logic       b_queue_half;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            b_wait <= 2'b00;
            b_wait_half <= 2'b00;
        end else begin
            b_wait <= {b_wait[0], b_handover};
            b_wait_half <= {b_wait_half[0], b_handover_half};
        end
    end

    assign b_queue = b_wait[1];
    assign b_queue_half = b_wait_half[1];

    // queue of finished halves
    logic [3:0] queue_head;
    logic [3:0] queue_half;
    logic [2:0] write_pointer;
    logic [2:0] output_pointer;
    logic [2:0] fetch_pointer;
    logic [2:0] fetch_pointer_next;
    logic [1:0] b_entry;

    assign b_entry = write_pointer[1:0] + {1'b0, a_handover};

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            queue_head <= 4'b0000;
            queue_half <= 4'b0000;
            write_pointer <= 3'd0;
        end else begin
            for (int entry = 0; entry < 4; entry++) begin
                if (a_handover && (write_pointer[1:0] == entry[1:0])) begin
                    queue_head[entry] <= 1'b0;
                    queue_half[entry] <= a_handover_half;
                end else if (b_queue && (b_entry == entry[1:0])) begin
                    queue_head[entry] <= 1'b1;
                    queue_half[entry] <= b_queue_half;
                end
            end
            write_pointer <= write_pointer + {2'b00, a_handover} + {2'b00, b_queue};
        end
    end

    // fetch position
    logic       request_valid;
    logic       position_payload;
    logic [2:0] position_word;
    logic       present_q;
    logic       table_grant;
    logic       present;
    logic       accepted;
    logic       stalled;
    logic       half_fetched;
    logic [1:0] reserved;
    logic [1:0] reserved_next;
    logic       pop;
    logic       release_next;
    logic       request_next;

    assign table_grant = stream_head ? b_table_grant : a_table_grant;
    assign present = stream_head ? b_block_present : a_block_present;
    assign accepted = request_valid & (position_payload | table_grant);
    assign stalled = request_valid & ~accepted;
    assign half_fetched = accepted & position_payload & (position_word == 3'd7) & (stream_block == 6'd63);
    assign fetch_pointer_next = fetch_pointer + {2'b00, half_fetched};
    assign reserved_next = reserved + {1'b0, accepted} - {1'b0, pop};

    // the release cycle carries the released half on stream_head and stream_half,
    // and no read goes out in it
    // a half is fetched from the cycle after its queue entry is written, when the
    // entry can be read
    assign request_next = ~release_next
                        & (stalled | ((fetch_pointer_next != write_pointer) & (reserved_next != 2'd3)));

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_valid <= 1'b0;
            position_payload <= 1'b0;
            position_word <= 3'd0;
            stream_block <= 6'd0;
            present_q <= 1'b0;
            fetch_pointer <= 3'd0;
            reserved <= 2'd0;
            stream_head <= 1'b0;
            stream_half <= 1'b0;
            stream_release <= 1'b0;
        end else begin
            request_valid <= request_next;
            fetch_pointer <= fetch_pointer_next;
            reserved <= reserved_next;
            stream_release <= release_next;

            if (accepted) begin
                if (!position_payload) begin
                    position_payload <= 1'b1;
                    position_word <= 3'd0;
                    present_q <= present;
                end else if (position_word == 3'd7) begin
                    position_payload <= 1'b0;
                    stream_block <= stream_block + 6'd1;
                end else begin
                    position_word <= position_word + 3'd1;
                end
            end

            if (release_next) begin
                stream_head <= queue_head[output_pointer[1:0]];
                stream_half <= queue_half[output_pointer[1:0]];
            end else begin
                stream_head <= queue_head[fetch_pointer_next[1:0]];
                stream_half <= queue_half[fetch_pointer_next[1:0]];
            end
        end
    end

    assign stream_word = position_word;
    assign stream_table_read = request_valid & ~position_payload;
    assign stream_read = request_valid & position_payload & present_q;

    // requests in flight, three cycles to the data
    logic [2:0] tag_valid;
    logic [2:0] tag_header;
    logic [2:0] tag_missing;
    logic [2:0] tag_head;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tag_valid <= 3'b000;
            tag_header <= 3'b000;
            tag_missing <= 3'b000;
            tag_head <= 3'b000;
        end else begin
            tag_valid <= {tag_valid[1:0], accepted};
            tag_header <= {tag_header[1:0], ~position_payload};
            tag_missing <= {tag_missing[1:0], position_payload ? ~present_q : ~present};
            tag_head <= {tag_head[1:0], stream_head};
        end
    end

    // word queue of three entries
    // a header entry holds the missing flag in bit 8 and the auxiliary byte below it
    logic [32:0] words [3];
    logic [1:0]  word_write;
    logic [1:0]  word_read;
    logic [1:0]  word_count;
    logic [31:0] arriving_word;
    logic [7:0]  arriving_aux;
    logic [32:0] arriving;
    logic        push;

    assign push = tag_valid[2];
    assign arriving_word = tag_missing[2] ? 32'd0 : (tag_head[2] ? b_stream_data : a_stream_data);
    assign arriving_aux = tag_missing[2] ? 8'd0 : (tag_head[2] ? b_table_aux : a_table_aux);
    assign arriving = tag_header[2] ? {1'b1, 23'd0, tag_missing[2], arriving_aux} : {1'b0, arriving_word};

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            words[0] <= 33'd0;
            words[1] <= 33'd0;
            words[2] <= 33'd0;
            word_write <= 2'd0;
            word_read <= 2'd0;
            word_count <= 2'd0;
        end else begin
            if (push) begin
                words[word_write] <= arriving;
                word_write <= (word_write == 2'd2) ? 2'd0 : word_write + 2'd1;
            end
            if (pop) begin
                word_read <= (word_read == 2'd2) ? 2'd0 : word_read + 2'd1;
            end
            word_count <= word_count + {1'b0, push} - {1'b0, pop};
        end
    end

    // byte selection
    logic        phase;
    logic        ready_q;
    logic        ready_core;
    logic [32:0] current;
    logic        current_header;
    logic [1:0]  byte_index;
    logic [5:0]  output_block;
    logic [2:0]  output_word;
    logic        last_byte;
    logic        stage;
    logic [7:0]  next_byte;
    logic        stage_valid;
    logic        stage_start;
    logic [7:0]  stage_data;

    assign current = word_read[1] ? words[2] : (word_read[0] ? words[1] : words[0]);
    assign current_header = current[32];
    assign last_byte = current_header ? byte_index[0] : (byte_index == 2'd3);

    // bytes are staged on the core edge between two div2_clk edges, because the
    // divided clock rises just after the core edge that launches it and must not
    // see that edge's changes; ready reaches the staging logic through a core_clk
    // register, because its capture register is clocked late
    assign stage = phase & ready_core & (word_count != 2'd0);
    assign pop = stage & last_byte;
    assign release_next = pop & ~current_header & (output_block == 6'd0) & (output_word == 3'd7);

    always_comb begin
        if (current_header) begin
            next_byte = byte_index[0] ? current[7:0] : {current[8], queue_head[output_pointer[1:0]], output_block};
        end else begin
            case (byte_index)
                2'd0: next_byte = current[7:0];
                2'd1: next_byte = current[15:8];
                2'd2: next_byte = current[23:16];
                default: next_byte = current[31:24];
            endcase
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            phase <= 1'b0;
            ready_core <= 1'b0;
            byte_index <= 2'd0;
            output_block <= 6'd0;
            output_word <= 3'd0;
            output_pointer <= 3'd0;
            stage_valid <= 1'b0;
            stage_start <= 1'b0;
            stage_data <= 8'h00;
        end else begin
            phase <= ~phase;
            ready_core <= ready_q;
            if (phase) begin
                stage_valid <= stage;
                stage_start <= stage & current_header & ~byte_index[0];
            end
            if (stage) begin
                stage_data <= next_byte;
                byte_index <= last_byte ? 2'd0 : byte_index + 2'd1;
            end
            if (pop && current_header) begin
                output_block <= output_block + 6'd1;
            end
            if (pop && !current_header) begin
                output_word <= output_word + 3'd1;
            end
            if (release_next) begin
                output_pointer <= output_pointer + 3'd1;
            end
        end
    end

    // byte bus
    always_ff @(posedge div2_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ready_q <= 1'b0;
            fmt_valid <= 1'b0;
            fmt_block_start <= 1'b0;
            fmt_data <= 8'h00;
        end else begin
            ready_q <= fmt_ready;
            fmt_valid <= stage_valid;
            fmt_block_start <= stage_start;
            fmt_data <= stage_data;
        end
    end

    assign idle = (write_pointer == output_pointer) & ~stage_valid & (b_wait == 2'b00);

endmodule
