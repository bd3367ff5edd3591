module clock_reset (
    input  logic core_clk,
    input  logic afe_clk_pad,
    input  logic spi_clk_pad,
    input  logic rst_n_pad,
    input  logic spi_cs_n_pad,
    input  logic head_switch_pad,
    input  logic test_mode,
    input  logic bist_clock_enable,
    output logic afe_clk,
    output logic spi_clk,
    output logic div2_clk,
    output logic div4_clk,
    output logic bist_clk,
    output logic core_rst_n,
    output logic afe_rst_n,
    output logic spi_rst_n,
    output logic spi_frame_rst_n,
    output logic head_switch_pulse
);

    // reset release per free-running domain
    logic core_rst_sync_n;
    logic afe_rst_sync_n;

    synchronizer #(.STAGES(2), .RESET_VALUE(1'b0)) u_core_reset_sync (
        .clk  (core_clk),
        .rst_n(rst_n_pad),
        .d    (1'b1),
        .q    (core_rst_sync_n)
    );

    synchronizer #(.STAGES(2), .RESET_VALUE(1'b0)) u_afe_reset_sync (
        .clk  (afe_clk),
        .rst_n(rst_n_pad),
        .d    (1'b1),
        .q    (afe_rst_sync_n)
    );

    // test mode takes the reset straight from its pad so that scan controls it
    assign core_rst_n = test_mode ? rst_n_pad : core_rst_sync_n;
    assign afe_rst_n  = test_mode ? rst_n_pad : afe_rst_sync_n;

    // spi_clk runs only inside a frame, so its request state takes the raw reset
    assign spi_rst_n = rst_n_pad;
    assign spi_frame_rst_n = test_mode ? rst_n_pad : (rst_n_pad & ~spi_cs_n_pad);

    // dividers
    logic div2_q;
    logic [1:0] div4_count;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            div2_q <= 1'b0;
        end else begin
            div2_q <= ~div2_q;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            div4_count <= 2'd0;
        end else begin
            div4_count <= div4_count + 2'd1;
        end
    end

    // every domain runs on core_clk in test mode
    clock_mux u_afe_clk_mux (
        .clk_0 (afe_clk_pad),
        .clk_1 (core_clk),
        .select(test_mode),
        .clk   (afe_clk)
    );

    clock_mux u_spi_clk_mux (
        .clk_0 (spi_clk_pad),
        .clk_1 (core_clk),
        .select(test_mode),
        .clk   (spi_clk)
    );

    clock_mux u_div2_clk_mux (
        .clk_0 (div2_q),
        .clk_1 (core_clk),
        .select(test_mode),
        .clk   (div2_clk)
    );

    clock_mux u_div4_clk_mux (
        .clk_0 (div4_count[1]),
        .clk_1 (core_clk),
        .select(test_mode),
        .clk   (div4_clk)
    );

    clock_gate u_bist_clock_gate (
        .clk      (core_clk),
        .enable   (bist_clock_enable),
        .test_mode(test_mode),
        .gated_clk(bist_clk)
    );

    // head switch into the afe_clk domain
    logic head_switch_sync;
    logic head_switch_last;

    synchronizer #(.STAGES(2), .RESET_VALUE(1'b0)) u_head_switch_sync (
        .clk  (afe_clk),
        .rst_n(afe_rst_n),
        .d    (head_switch_pad),
        .q    (head_switch_sync)
    );

    always_ff @(posedge afe_clk or negedge afe_rst_n) begin
        if (!afe_rst_n) begin
            head_switch_last <= 1'b0;
        end else begin
            head_switch_last <= head_switch_sync;
        end
    end

    assign head_switch_pulse = head_switch_sync & ~head_switch_last;

endmodule
