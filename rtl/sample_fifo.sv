module sample_fifo (
    input  logic       afe_clk,
    input  logic       afe_rst_n,
    input  logic [5:0] pad_sample,
    input  logic       pad_gate,
    input  logic       head_switch_pulse,
    input  logic       core_clk,
    input  logic       core_rst_n,
    output logic       out_valid,
    output logic [5:0] out_sample,
    output logic       out_gate,
    output logic       out_marker
);

    logic [7:0] entries [8];

    // write side, one entry on every afe_clk edge
    logic [3:0] write_binary;
    logic [3:0] write_binary_next;
    logic [3:0] write_gray;

    assign write_binary_next = write_binary + 4'd1;

    always_ff @(posedge afe_clk or negedge afe_rst_n) begin
        if (!afe_rst_n) begin
            write_binary <= 4'd0;
            write_gray <= 4'd0;
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // the pads feed the storage directly, so the capture edge is the write edge
    always_ff @(posedge afe_clk or negedge afe_rst_n) begin
        if (!afe_rst_n) begin
            for (int i = 0; i < 8; i++) begin
                entries[i] <= 8'd0;
            end
        end else begin
            entries[write_binary[2:0]] <= {head_switch_pulse, pad_gate, pad_sample};
        end
    end

    // pointer crossings
    logic [3:0] write_gray_core;
    logic [3:0] read_gray;
    logic [3:0] read_gray_afe;

    for (genvar i = 0; i < 4; i++) begin : write_pointer_sync
        synchronizer #(.STAGES(2), .RESET_VALUE(1'b0)) u_stage (
            .clk  (core_clk),
            .rst_n(core_rst_n),
            .d    (write_gray[i]),
            .q    (write_gray_core[i])
        );
    end

    for (genvar i = 0; i < 4; i++) begin : read_pointer_sync
        synchronizer #(.STAGES(2), .RESET_VALUE(1'b0)) u_stage (
            .clk  (afe_clk),
            .rst_n(afe_rst_n),
            .d    (read_gray[i]),
            .q    (read_gray_afe[i])
        );
    end

    // read side, one entry per core cycle while not empty
    logic [3:0] read_binary;
    logic [3:0] read_binary_next;
    logic       empty;

    assign read_binary_next = read_binary + 4'd1;
    assign empty = (read_gray == write_gray_core);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_binary <= 4'd0;
            read_gray <= 4'd0;
            out_valid <= 1'b0;
            out_sample <= 6'd0;
            out_gate <= 1'b0;
            out_marker <= 1'b0;
        end else begin
            out_valid <= !empty;
            if (!empty) begin
                read_binary <= read_binary_next;
                read_gray <= read_binary_next ^ (read_binary_next >> 1);
                {out_marker, out_gate, out_sample} <= entries[read_binary[2:0]];
            end
        end
    end

    // the synchronized read pointer lags, so a full pointer pair flags an
    // entry that may be overwritten before it was read
    fifo_never_overflows: assert property (
        @(posedge afe_clk) disable iff (!afe_rst_n)
        write_gray != {~read_gray_afe[3:2], read_gray_afe[1:0]}
    );

endmodule
