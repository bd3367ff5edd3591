`timescale 1ns / 1ps

module sram_fault_model #(
    parameter int WIDTH = 32
) (
    input  logic             A_CLK,
    input  logic             A_MEN,
    input  logic             A_WEN,
    input  logic             A_REN,
    input  logic [7:0]       A_ADDR,
    input  logic [WIDTH-1:0] A_DIN,
    input  logic             A_DLY,
    output logic [WIDTH-1:0] A_DOUT,
    input  logic [WIDTH-1:0] A_BM,
    input  logic             A_BIST_CLK,
    input  logic             A_BIST_EN,
    input  logic             A_BIST_MEN,
    input  logic             A_BIST_WEN,
    input  logic             A_BIST_REN,
    input  logic [7:0]       A_BIST_ADDR,
    input  logic [WIDTH-1:0] A_BIST_DIN,
    input  logic [WIDTH-1:0] A_BIST_BM
);

    localparam int SLOTS = 4;

    typedef enum int {
        NONE,
        STUCK0,
        STUCK1,
        COUPLING,
        ADDRESS,
        BRIDGE
    } fault_t;

    // fault of this instance
    fault_t     fault;
    logic [7:0] fault_address;
    int         fault_bit;
    logic [7:0] victim_address;
    int         victim_bit;
    string      path;
    string      setting;
    string      fields [$];
    logic       taken;

    function automatic string macro_path(input string scope);
        string text;
        int    last;

        text = "";
        for (int i = 0; i < scope.len(); i++) begin
            if (scope[i] != "\\" && scope[i] != " ") begin
                text = {text, scope.substr(i, i)};
            end
        end
        last = -1;
        for (int i = 0; i < text.len(); i++) begin
            if (text[i] == ".") begin
                last = i;
            end
        end
        return (last > 0) ? text.substr(0, last - 1) : text;
    endfunction

    // the gate-level netlists of the sign-off name every instance with a u_
    // prefix, so a name also matches after ".u_"
    function automatic logic names_this(input string name);
        string tails [2];

        if (name.len() == 0) begin
            return 1'b0;
        end
        if (path == name) begin
            return 1'b1;
        end
        tails[0] = {".", name};
        tails[1] = {".u_", name};
        foreach (tails[k]) begin
            if (path.len() > tails[k].len()
                    && path.substr(path.len() - tails[k].len(), path.len() - 1) == tails[k]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic void split(input string text);
        int first;

        fields.delete();
        first = 0;
        for (int i = 0; i <= text.len(); i++) begin
            if (i == text.len() || text[i] == ":") begin
                fields.push_back((i > first) ? text.substr(first, i - 1) : "");
                first = i + 1;
            end
        end
    endfunction

    function automatic logic parse_number(input string text, input int base, input int limit, output int number);
        int digit;

        number = 0;
        if (text.len() == 0 || text.len() > 4) begin
            return 1'b0;
        end
        for (int i = 0; i < text.len(); i++) begin
            if (text[i] >= "0" && text[i] <= "9") begin
                digit = text[i] - "0";
            end else if (text[i] >= "a" && text[i] <= "f") begin
                digit = text[i] - "a" + 10;
            end else if (text[i] >= "A" && text[i] <= "F") begin
                digit = text[i] - "A" + 10;
            end else begin
                return 1'b0;
            end
            if (digit >= base) begin
                return 1'b0;
            end
            number = number * base + digit;
        end
        return number < limit;
    endfunction

    function automatic logic take_address(input int index, output logic [7:0] address);
        int number;

        address = 8'h00;
        if (!parse_number(fields[index], 16, 256, number)) begin
            $error("%s: '%s' is no word address (00 to ff)", path, fields[index]);
            return 1'b0;
        end
        address = 8'(number);
        return 1'b1;
    endfunction

    function automatic logic take_bit(input int index, input int limit, output int number);
        if (!parse_number(fields[index], 10, limit, number)) begin
            $error("%s: '%s' is no bit number (0 to %0d)", path, fields[index], limit - 1);
            return 1'b0;
        end
        return 1'b1;
    endfunction

    // NAME:none, NAME:stuck0:ADDRESS:BIT, NAME:stuck1:ADDRESS:BIT,
    // NAME:bridge:ADDRESS:BIT, NAME:coupling:ADDRESS:BIT:VICTIM_ADDRESS:VICTIM_BIT,
    // NAME:address:ADDRESS:VICTIM_ADDRESS, with addresses in hexadecimal
    function automatic void configure(input int slot);
        int     count;
        fault_t kind;
        logic   good;

        count = fields.size();
        case (count > 1 ? fields[1] : "")
            "none": kind = NONE;
            "stuck0": kind = STUCK0;
            "stuck1": kind = STUCK1;
            "coupling": kind = COUPLING;
            "address": kind = ADDRESS;
            "bridge": kind = BRIDGE;
            default: begin
                $error("%s: macro_fault%0d has unknown fault kind '%s' (none, stuck0, stuck1, coupling, address or bridge)",
                       path, slot, (count > 1) ? fields[1] : "");
                return;
            end
        endcase
        if (count != ((kind == NONE) ? 2 : (kind == COUPLING) ? 6 : 4)) begin
            $error("%s: macro_fault%0d '%s' has %0d fields for a fault of kind %s", path, slot, setting, count, fields[1]);
            return;
        end

        good = 1'b1;
        if (kind != NONE) begin
            good = take_address(2, fault_address);
        end
        if (kind == STUCK0 || kind == STUCK1 || kind == COUPLING) begin
            good &= take_bit(3, WIDTH, fault_bit);
        end
        if (kind == BRIDGE) begin
            good &= take_bit(3, WIDTH - 1, fault_bit);
        end
        if (kind == COUPLING) begin
            good &= take_address(4, victim_address);
            good &= take_bit(5, WIDTH, victim_bit);
            if (good && victim_address == fault_address && victim_bit == fault_bit) begin
                $error("%s: a coupling fault needs two different cells", path);
                good = 1'b0;
            end
        end
        if (kind == ADDRESS) begin
            good &= take_address(3, victim_address);
            if (good && victim_address == fault_address) begin
                $error("%s: an address fault needs two different words", path);
                good = 1'b0;
            end
        end
        if (good) begin
            fault = kind;
        end
    endfunction

    function automatic string describe();
        case (fault)
            STUCK0: return $sformatf("bit %0d of word 0x%02h stuck at 0", fault_bit, fault_address);
            STUCK1: return $sformatf("bit %0d of word 0x%02h stuck at 1", fault_bit, fault_address);
            COUPLING: return $sformatf("bit %0d of word 0x%02h rising inverts bit %0d of word 0x%02h",
                                       fault_bit, fault_address, victim_bit, victim_address);
            ADDRESS: return $sformatf("word 0x%02h decoded as word 0x%02h", fault_address, victim_address);
            BRIDGE: return $sformatf("bits %0d and %0d of word 0x%02h bridged (AND)", fault_bit, fault_bit + 1, fault_address);
            default: return "no fault";
        endcase
    endfunction

    // the first slot that names this instance sets its fault
    initial begin
        fault = NONE;
        fault_address = 8'h00;
        fault_bit = 0;
        victim_address = 8'h00;
        victim_bit = 0;
        taken = 1'b0;
        path = macro_path($sformatf("%m"));
        for (int slot = 0; slot < SLOTS; slot++) begin
            if ($value$plusargs($sformatf("macro_fault%0d=%%s", slot), setting)) begin
                split(setting);
                if (names_this(fields[0])) begin
                    if (taken) begin
                        $error("%s: macro_fault%0d names an instance that already carries a fault", path, slot);
                    end else begin
                        taken = 1'b1;
                        configure(slot);
                        $display("MACRO FAULT %s: %s", path, describe());
                    end
                end
            end
        end
    end

    // port select
    logic             clock;
    logic             enable;
    logic             write;
    logic             read;
    logic [7:0]       address;
    logic [WIDTH-1:0] data;
    logic [WIDTH-1:0] mask;

    assign clock = (A_BIST_EN == 1'b1) ? A_BIST_CLK : A_CLK;
    assign enable = (A_BIST_EN == 1'b1) ? A_BIST_MEN : A_MEN;
    assign write = (A_BIST_EN == 1'b1) ? A_BIST_WEN : A_WEN;
    assign read = (A_BIST_EN == 1'b1) ? A_BIST_REN : A_REN;
    assign address = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
    assign data = (A_BIST_EN == 1'b1) ? A_BIST_DIN : A_DIN;
    assign mask = (A_BIST_EN == 1'b1) ? A_BIST_BM : A_BM;

    // cell array
    logic [WIDTH-1:0] cells [256];
    logic [WIDTH-1:0] read_word;

    function automatic logic [7:0] decode(input logic [7:0] word_address);
        if (fault == ADDRESS && word_address == fault_address) begin
            return victim_address;
        end
        return word_address;
    endfunction

    function automatic logic [WIDTH-1:0] sense(input logic [7:0] row);
        logic [WIDTH-1:0] word;

        word = cells[row];
        if (row == fault_address) begin
            case (fault)
                STUCK0: word[fault_bit] = 1'b0;
                STUCK1: word[fault_bit] = 1'b1;
                BRIDGE: begin
                    word[fault_bit] = cells[row][fault_bit] & cells[row][fault_bit + 1];
                    word[fault_bit + 1] = word[fault_bit];
                end
                default: ;
            endcase
        end
        return word;
    endfunction

    // a write with A_REN high drives the written word out, as the kit's model
    // does, so a fault shows only on a plain read
    always @(posedge clock) begin
        logic [7:0]       row;
        logic [WIDTH-1:0] held;
        logic [WIDTH-1:0] written;

        row = decode(address);
        if (enable == 1'b1 && write == 1'b1) begin
            held = cells[row];
            written = (held & ~mask) | (data & mask);
            cells[row] = written;
            if (fault == COUPLING && row == fault_address && held[fault_bit] == 1'b0 && written[fault_bit] == 1'b1) begin
                cells[victim_address][victim_bit] = ~cells[victim_address][victim_bit];
            end
            if (read == 1'b1) begin
                read_word <= written;
            end
        end else if (enable == 1'b1 && read == 1'b1) begin
            read_word <= sense(row);
        end
    end

    assign A_DOUT = read_word;

endmodule
