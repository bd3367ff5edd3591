module sram_256x32 (
    input  logic        clk,
    input  logic        bist_clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        request,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,
    input  logic        bist_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [7:0]  bist_address,
    input  logic        bist_invert,
    input  logic        bist_checker,
    input  logic        bist_clear,
    output logic        bist_fail
);

    // port select
    // A_BIST_EN lags bist_enable by two stages, which lets both enables be held
    // low at the macro edge before and the edge after it changes
    logic bist_enable_early;
    logic bist_enable_late;
    logic enable_switching;

    assign enable_switching = (bist_enable != bist_enable_early) | (bist_enable_early != bist_enable_late);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable_early <= 1'b0;
            bist_enable_late <= 1'b0;
        end else begin
            bist_enable_early <= bist_enable;
            bist_enable_late <= bist_enable_early;
        end
    end

    // functional request
    logic        request_q;
    logic        write_q;
    logic        read_q;
    logic [7:0]  address_q;
    logic [31:0] write_data_q;
    logic        request_clk;

    // the macro enables stay on clk, because under the request gate A_MEN would
    // stay high after a request and the macro would repeat the access
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_q <= 1'b0;
            write_q <= 1'b0;
            read_q <= 1'b0;
        end else begin
            request_q <= request & ~enable_switching;
            write_q <= write;
            read_q <= ~write;
        end
    end

    clock_gate u_request_clock_gate (
        .clk      (clk),
        .enable   (request),
        .test_mode(scan_en),
        .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            address_q <= 8'h00;
            write_data_q <= 32'h0000_0000;
        end else begin
            address_q <= address;
            write_data_q <= write_data;
        end
    end

    // self-test request
    // the pattern has one value on the even bits and one on the odd bits, and a
    // flop carries each
    logic       bist_request;
    logic       bist_even;
    logic       bist_odd;
    logic       bist_request_q;
    logic       bist_write_q;
    logic       bist_read_q;
    logic [7:0] bist_address_q;
    logic       bist_even_q;
    logic       bist_odd_q;
    logic       bist_request_clk;

    assign bist_request = (bist_write | bist_read) & ~enable_switching;
    assign bist_even = bist_invert ^ (bist_checker & ~bist_address[0]);
    assign bist_odd = bist_invert ^ (bist_checker & bist_address[0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_request_q <= 1'b0;
            bist_write_q <= 1'b0;
            bist_read_q <= 1'b0;
        end else begin
            bist_request_q <= bist_request;
            bist_write_q <= bist_write;
            bist_read_q <= bist_read;
        end
    end

    // address and pattern load only on a self-test access and keep its values
    // after the test, because only the access and its compare read them
    clock_gate u_bist_request_clock_gate (
        .clk      (clk),
        .enable   (bist_write | bist_read),
        .test_mode(scan_en),
        .gated_clk(bist_request_clk)
    );

    always_ff @(posedge bist_request_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_address_q <= 8'h00;
            bist_even_q <= 1'b0;
            bist_odd_q <= 1'b0;
        end else begin
            bist_address_q <= bist_address;
            bist_even_q <= bist_even;
            bist_odd_q <= bist_odd;
        end
    end

    // macro
    logic        macro_enable;
    logic        macro_bist_enable;
    logic [31:0] macro_bist_data;
    logic [31:0] macro_read_data;

    assign macro_enable = request_q & ~test_mode;
    assign macro_bist_enable = bist_request_q & ~test_mode;
    assign macro_bist_data = {16{bist_odd_q, bist_even_q}};

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (macro_enable),
        .A_WEN      (write_q),
        .A_REN      (read_q),
        .A_ADDR     (address_q),
        .A_DIN      (write_data_q),
        .A_DLY      (1'b1),
        .A_DOUT     (macro_read_data),
        .A_BM       ({32{1'b1}}),
        .A_BIST_CLK (bist_clk),
        .A_BIST_EN  (bist_enable_late),
        .A_BIST_MEN (macro_bist_enable),
        .A_BIST_WEN (bist_write_q),
        .A_BIST_REN (bist_read_q),
        .A_BIST_ADDR(bist_address_q),
        .A_BIST_DIN (macro_bist_data),
        .A_BIST_BM  ({32{1'b1}})
    );

    // capture
    // read_data loads only at the edge after a read, because A_DOUT changes only
    // at an edge that reads
    logic macro_read;
    logic read_performed;
    logic capture_clk;

    assign macro_read = bist_enable_late ? (macro_bist_enable & bist_read_q) : (macro_enable & read_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_performed <= 1'b0;
        end else begin
            read_performed <= macro_read;
        end
    end

    clock_gate u_capture_clock_gate (
        .clk      (clk),
        .enable   (read_performed),
        .test_mode(scan_en),
        .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 32'h0000_0000;
        end else begin
            read_data <= macro_read_data;
        end
    end

    // scan observation of the macro inputs
    (* keep *) logic input_parity;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_parity <= 1'b0;
        end else begin
            input_parity <= ^{request_q, write_q, read_q, address_q, write_data_q,
                              bist_enable_late, bist_request_q, bist_write_q, bist_read_q,
                              bist_address_q, bist_even_q, bist_odd_q};
        end
    end

    // compare
    logic [1:0] check_valid;
    logic [1:0] check_even;
    logic [1:0] check_odd;
    logic [31:0] expected;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= 2'b00;
            check_even <= 2'b00;
            check_odd <= 2'b00;
        end else begin
            check_valid <= {check_valid[0], macro_bist_enable & bist_read_q & bist_enable_late};
            check_even <= {check_even[0], bist_even_q};
            check_odd <= {check_odd[0], bist_odd_q};
        end
    end

    assign expected = {16{check_odd[1], check_even[1]}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (check_valid[1] && (read_data != expected)) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
