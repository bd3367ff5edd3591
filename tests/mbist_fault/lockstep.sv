`timescale 1ns / 1ps

module macro_compare #(
    parameter int WIDTH = 32
) (
    input  logic             clock,
    input  logic             macro_clock,
    input  logic             enable,
    input  logic             write,
    input  logic             read,
    input  logic             faulty,
    input  logic [WIDTH-1:0] model_read,
    input  logic [WIDTH-1:0] kit_read
);

    longint writes = 0;
    longint reads = 0;
    longint mismatches = 0;

    always @(posedge macro_clock) begin
        if (enable === 1'b1 && write === 1'b1) begin
            writes++;
        end else if (enable === 1'b1 && read === 1'b1) begin
            reads++;
        end
    end

    // A_CLK is core_clk, and both macro clocks rise with it, so A_DOUT is
    // compared at its falling edge
    always @(negedge clock) begin
        if (!faulty && model_read !== kit_read) begin
            mismatches++;
            if (mismatches <= 5) begin
                $display("LOCKSTEP MISMATCH %0t %m: fault model %h, kit %h", $time, model_read, kit_read);
            end
        end
    end

    final begin
        if (faulty) begin
            $display("LOCKSTEP %m: %0d writes, %0d reads, faulty", writes, reads);
        end else begin
            $display("LOCKSTEP %m: %0d writes, %0d reads, %0d mismatches", writes, reads, mismatches);
        end
    end

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM
);

    logic [31:0] kit_read;

    SRAM_1P_behavioral_bm_bist #(
        .P_DATA_WIDTH(32),
        .P_ADDR_WIDTH(8)
    ) u_kit (
        .A_ADDR     (A_ADDR),
        .A_DIN      (A_DIN),
        .A_BM       (A_BM),
        .A_MEN      (A_MEN),
        .A_WEN      (A_WEN),
        .A_REN      (A_REN),
        .A_CLK      (A_CLK),
        .A_DLY      (A_DLY),
        .A_DOUT     (kit_read),
        .A_BIST_EN  (A_BIST_EN),
        .A_BIST_ADDR(A_BIST_ADDR),
        .A_BIST_DIN (A_BIST_DIN),
        .A_BIST_BM  (A_BIST_BM),
        .A_BIST_MEN (A_BIST_MEN),
        .A_BIST_WEN (A_BIST_WEN),
        .A_BIST_REN (A_BIST_REN),
        .A_BIST_CLK (A_BIST_CLK)
    );

    sram_fault_model #(.WIDTH(32)) u_model (.*);

    macro_compare #(.WIDTH(32)) u_compare (
        .clock       (A_CLK),
        .macro_clock (u_model.clock),
        .enable      (u_model.enable),
        .write       (u_model.write),
        .read        (u_model.read),
        .faulty      (u_model.fault != 0),
        .model_read  (A_DOUT),
        .kit_read    (kit_read)
    );

endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [15:0] A_DIN,
    input  logic        A_DLY,
    output logic [15:0] A_DOUT,
    input  logic [15:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [15:0] A_BIST_DIN,
    input  logic [15:0] A_BIST_BM
);

    logic [15:0] kit_read;

    SRAM_1P_behavioral_bm_bist #(
        .P_DATA_WIDTH(16),
        .P_ADDR_WIDTH(8)
    ) u_kit (
        .A_ADDR     (A_ADDR),
        .A_DIN      (A_DIN),
        .A_BM       (A_BM),
        .A_MEN      (A_MEN),
        .A_WEN      (A_WEN),
        .A_REN      (A_REN),
        .A_CLK      (A_CLK),
        .A_DLY      (A_DLY),
        .A_DOUT     (kit_read),
        .A_BIST_EN  (A_BIST_EN),
        .A_BIST_ADDR(A_BIST_ADDR),
        .A_BIST_DIN (A_BIST_DIN),
        .A_BIST_BM  (A_BIST_BM),
        .A_BIST_MEN (A_BIST_MEN),
        .A_BIST_WEN (A_BIST_WEN),
        .A_BIST_REN (A_BIST_REN),
        .A_BIST_CLK (A_BIST_CLK)
    );

    sram_fault_model #(.WIDTH(16)) u_model (.*);

    macro_compare #(.WIDTH(16)) u_compare (
        .clock       (A_CLK),
        .macro_clock (u_model.clock),
        .enable      (u_model.enable),
        .write       (u_model.write),
        .read        (u_model.read),
        .faulty      (u_model.fault != 0),
        .model_read  (A_DOUT),
        .kit_read    (kit_read)
    );

endmodule
