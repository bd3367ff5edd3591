`timescale 1ns / 1ps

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

    // fault selection by plusarg
    string      fault = "none";
    logic [7:0] fault_address = 8'h5A;
    int         fault_bit = 17;
    logic [7:0] victim_address = 8'h59;
    int         victim_bit = 17;

    initial begin
        void'($value$plusargs("fault=%s", fault));
        void'($value$plusargs("fault_address=%h", fault_address));
        void'($value$plusargs("fault_bit=%d", fault_bit));
        void'($value$plusargs("victim_address=%h", victim_address));
        void'($value$plusargs("victim_bit=%d", victim_bit));
        if (!(fault inside {"none", "stuck0", "stuck1", "coupling", "address", "bridge"})) begin
            $error("unknown fault '%s'", fault);
        end
        if (fault == "bridge" && fault_bit > 30) begin
            $error("a bridge needs bit %0d and the bit above it", fault_bit);
        end
    end

    // port select, as the macro muxes its two ports
    logic        clock;
    logic        enable;
    logic        write;
    logic        read;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] mask;

    assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    assign read = A_BIST_EN ? A_BIST_REN : A_REN;
    assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

    // cell array with the chosen fault
    logic [31:0] cells [256];
    logic [31:0] read_word;

    function automatic logic [7:0] decode(input logic [7:0] word_address);
        if (fault == "address" && word_address == fault_address) begin
            return victim_address;
        end
        return word_address;
    endfunction

    function automatic logic [31:0] sense(input logic [7:0] row);
        logic [31:0] word;
        word = cells[row];
        if (row == fault_address && fault == "stuck0") begin
            word[fault_bit] = 1'b0;
        end
        if (row == fault_address && fault == "stuck1") begin
            word[fault_bit] = 1'b1;
        end
        if (row == fault_address && fault == "bridge") begin
            word[fault_bit] = cells[row][fault_bit] & cells[row][fault_bit + 1];
            word[fault_bit + 1] = word[fault_bit];
        end
        return word;
    endfunction

    always @(posedge clock) begin
        logic [7:0]  row;
        logic [31:0] old_word;
        logic [31:0] new_word;
        row = decode(address);
        if (enable && write) begin
            old_word = sense(row);
            new_word = (old_word & ~mask) | (data & mask);
            cells[row] = new_word;
            if (fault == "coupling" && row == fault_address
                    && !old_word[fault_bit] && new_word[fault_bit]) begin
                cells[victim_address][victim_bit] = ~cells[victim_address][victim_bit];
            end
            if (read) begin
                read_word <= sense(row);
            end
        end else if (enable && read) begin
            read_word <= sense(row);
        end
    end

    assign A_DOUT = read_word;

endmodule
