module equalizer #(
    parameter int N_TAPS = 10
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 clear,
    input  logic                 in_valid,
    input  logic [5:0]           in_sample,
    input  logic                 in_gate,
    input  logic                 in_marker,
    input  logic [N_TAPS*10-1:0] coefficients,
    output logic                 out_valid,
    output logic [7:0]           out_sample,
    output logic                 out_gate,
    output logic                 out_marker
);

    localparam int DIGITS = 5;
    localparam int PRODUCT_BITS = 8;
    // widest sum, 512 * 32 a tap, and the rounding
    localparam int WIDTH = $clog2(16384 * N_TAPS + 65) + 1;

    // The sign bit of every partial product is inverted, and the constant
    // carries the matching -128 at the weight of each digit (43648 a tap)
    // together with the +64 of the rounding, so that no row needs sign
    // extension.
    localparam logic [WIDTH-1:0] OFFSET = WIDTH'(64 - 43648 * N_TAPS);

    // column heights of the reduction tree
    function automatic int digits_in_column(int column);
        int count;
        count = 0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            if (column >= 2 * digit && column < 2 * digit + PRODUCT_BITS) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic int first_digit_in_column(int column);
        for (int digit = 0; digit < DIGITS; digit++) begin
            if (column >= 2 * digit && column < 2 * digit + PRODUCT_BITS) begin
                return digit;
            end
        end
        return 0;
    endfunction

    function automatic int negations_in_column(int column);
        return (column % 2 == 0 && column < 2 * DIGITS) ? N_TAPS : 0;
    endfunction

    function automatic int initial_height(int column);
        return N_TAPS * digits_in_column(column) + negations_in_column(column) + int'(OFFSET[column]);
    endfunction

    function automatic int dadda_height(int index);
        int height;
        height = 2;
        for (int step = 0; step < index; step++) begin
            height = height * 3 / 2;
        end
        return height;
    endfunction

    function automatic int tallest_column();
        int tallest;
        tallest = 0;
        for (int column = 0; column < WIDTH; column++) begin
            if (initial_height(column) > tallest) begin
                tallest = initial_height(column);
            end
        end
        return tallest;
    endfunction

    function automatic int level_count();
        int count;
        count = 0;
        while (dadda_height(count) < tallest_column()) begin
            count++;
        end
        return count;
    endfunction

    // pipeline register where the columns are four high
    localparam int LEVELS = level_count();
    localparam int CUT_LEVEL = LEVELS - 2;

    // The shape of the tree (height, full and half adders of every column
    // and level, a byte each) is computed once into a table, because
    // evaluating it in every generate block made elaboration slow.
    localparam int SHAPE_HEIGHT = 0;
    localparam int SHAPE_FULL = 1;
    localparam int SHAPE_HALF = 2;
    localparam int SHAPE_BITS = 8 * 3 * WIDTH * (LEVELS + 1);

    function automatic int shape_index(int level, int column, int item);
        return 8 * (3 * (WIDTH * level + column) + item);
    endfunction

    function automatic logic [SHAPE_BITS-1:0] build_shape();
        logic [SHAPE_BITS-1:0] shape;
        int height [WIDTH];
        int full [WIDTH];
        int half [WIDTH];
        int carries;
        int excess;
        shape = '0;
        for (int c = 0; c < WIDTH; c++) begin
            height[c] = initial_height(c);
            full[c] = 0;
            half[c] = 0;
        end
        for (int l = 0; l <= LEVELS; l++) begin
            carries = 0;
            for (int c = 0; c < WIDTH; c++) begin
                excess = l < LEVELS ? height[c] + carries - dadda_height(LEVELS - 1 - l) : 0;
                full[c] = excess > 0 ? excess / 2 : 0;
                half[c] = excess > 0 ? excess % 2 : 0;
                carries = full[c] + half[c];
                shape[shape_index(l, c, SHAPE_HEIGHT) +: 8] = 8'(height[c]);
                shape[shape_index(l, c, SHAPE_FULL) +: 8] = 8'(full[c]);
                shape[shape_index(l, c, SHAPE_HALF) +: 8] = 8'(half[c]);
            end
            for (int c = WIDTH - 1; c >= 0; c--) begin
                height[c] = height[c] - 2 * full[c] - half[c];
                if (c > 0) begin
                    height[c] = height[c] + full[c-1] + half[c-1];
                end
            end
        end
        return shape;
    endfunction

    localparam logic [SHAPE_BITS-1:0] SHAPE = build_shape();

    function automatic int tree_shape(int level, int column, int item);
        return int'(SHAPE[shape_index(level, column, item) +: 8]);
    endfunction

    // sample delay line
    logic [5:0] taps [N_TAPS];
    logic       sample_valid;
    logic       sample_gate;
    logic       sample_marker;
    logic       delay_line_clk;

    clock_gate u_delay_line_clock_gate (
        .clk      (clk),
        .enable   (clear | in_valid),
        .test_mode(scan_en),
        .gated_clk(delay_line_clk)
    );

    always_ff @(posedge delay_line_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < N_TAPS; k++) begin
                taps[k] <= 6'd0;
            end
        end else if (clear) begin
            for (int k = 0; k < N_TAPS; k++) begin
                taps[k] <= 6'd0;
            end
        end else begin
            taps[0] <= in_sample;
            for (int k = 1; k < N_TAPS; k++) begin
                taps[k] <= taps[k-1];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_gate <= 1'b0;
            sample_marker <= 1'b0;
        end else begin
            sample_valid <= in_valid & ~clear;
            sample_gate <= in_valid & in_gate & ~clear;
            sample_marker <= in_valid & in_marker & ~clear;
        end
    end

    // radix-4 digits, recoded every cycle, and partial products
    for (genvar k = 0; k < N_TAPS; k++) begin : g_tap
        logic [10:0] coefficient;
        logic [7:0]  multiplicand;

        assign coefficient = {coefficients[10*k+9:10*k], 1'b0};
        assign multiplicand = {{2{taps[k][5]}}, taps[k]};

        for (genvar i = 0; i < DIGITS; i++) begin : g_digit
            logic negative;
            logic single;
            logic double;
            logic [PRODUCT_BITS-1:0] product;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    negative <= 1'b0;
                    single <= 1'b0;
                    double <= 1'b0;
                end else begin
                    negative <= coefficient[2*i+2];
                    single <= coefficient[2*i+1] ^ coefficient[2*i];
                    double <= (coefficient[2*i+2] & ~coefficient[2*i+1] & ~coefficient[2*i])
                            | (~coefficient[2*i+2] & coefficient[2*i+1] & coefficient[2*i]);
                end
            end

            for (genvar j = 0; j < PRODUCT_BITS; j++) begin : g_bit
                logic selected;
                if (j == 0) begin : g_low
                    assign selected = single & multiplicand[0];
                end else begin : g_upper
                    assign selected = (single & multiplicand[j]) | (double & multiplicand[j-1]);
                end
                if (j == PRODUCT_BITS - 1) begin : g_sign
                    assign product[j] = ~(selected ^ negative);
                end else begin : g_magnitude
                    assign product[j] = selected ^ negative;
                end
            end
        end
    end

    // carry-save reduction
    logic tree_valid;
    logic tree_gate;
    logic tree_marker;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tree_valid <= 1'b0;
            tree_gate <= 1'b0;
            tree_marker <= 1'b0;
        end else begin
            tree_valid <= sample_valid & ~clear;
            tree_gate <= sample_gate & ~clear;
            tree_marker <= sample_marker & ~clear;
        end
    end

    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        for (genvar column = 0; column < WIDTH; column++) begin : g_column
            localparam int HEIGHT = tree_shape(level, column, SHAPE_HEIGHT);
            localparam int FULL = level < LEVELS ? tree_shape(level, column, SHAPE_FULL) : 0;
            localparam int HALF = level < LEVELS ? tree_shape(level, column, SHAPE_HALF) : 0;
            localparam int PASS = HEIGHT - 3 * FULL - 2 * HALF;
            localparam int CARRY_IN = (level < LEVELS && column > 0)
                                    ? tree_shape(level, column - 1, SHAPE_FULL) + tree_shape(level, column - 1, SHAPE_HALF)
                                    : 0;
            localparam int NEXT = FULL + HALF + PASS + CARRY_IN;

            logic [(HEIGHT > 0 ? HEIGHT : 1)-1:0]               bits;
            logic [(NEXT > 0 ? NEXT : 1)-1:0]                   reduced;
            logic [(FULL + HALF > 0 ? FULL + HALF : 1)-1:0]     carries;

            // inputs of the level
            if (level == 0) begin : g_products
                localparam int COVER = digits_in_column(column);
                localparam int FIRST = first_digit_in_column(column);
                localparam int NEGATIONS = negations_in_column(column);

                for (genvar k = 0; k < N_TAPS; k++) begin : g_tap_bits
                    for (genvar i = 0; i < COVER; i++) begin : g_digit_bits
                        assign bits[k*COVER+i] = g_tap[k].g_digit[FIRST+i].product[column-2*(FIRST+i)];
                    end
                    if (NEGATIONS > 0) begin : g_negation
                        assign bits[N_TAPS*COVER+k] = g_tap[k].g_digit[column/2].negative;
                    end
                end
                if (OFFSET[column]) begin : g_offset
                    assign bits[HEIGHT-1] = 1'b1;
                end
            end else if (level == CUT_LEVEL) begin : g_registered
                if (HEIGHT > 0) begin : g_stage
                    always_ff @(posedge clk or negedge rst_n) begin
                        if (!rst_n) begin
                            bits <= '0;
                        end else begin
                            bits <= g_level[level-1].g_column[column].reduced;
                        end
                    end
                end
            end else if (HEIGHT > 0) begin : g_wired
                assign bits = g_level[level-1].g_column[column].reduced;
            end

            // counters of the level
            if (level < LEVELS) begin : g_counters
                for (genvar j = 0; j < FULL; j++) begin : g_full
                    assign reduced[j] = bits[3*j] ^ bits[3*j+1] ^ bits[3*j+2];
                    assign carries[j] = (bits[3*j] & bits[3*j+1]) | (bits[3*j+2] & (bits[3*j] ^ bits[3*j+1]));
                end
                for (genvar j = 0; j < HALF; j++) begin : g_half
                    assign reduced[FULL+j] = bits[3*FULL+2*j] ^ bits[3*FULL+2*j+1];
                    assign carries[FULL+j] = bits[3*FULL+2*j] & bits[3*FULL+2*j+1];
                end
                for (genvar j = 0; j < PASS; j++) begin : g_pass
                    assign reduced[FULL+HALF+j] = bits[3*FULL+2*HALF+j];
                end
                for (genvar j = 0; j < CARRY_IN; j++) begin : g_carry
                    assign reduced[FULL+HALF+PASS+j] = g_level[level].g_column[column-1].carries[j];
                end
            end
        end
    end

    // final add, rounding and saturation
    logic [WIDTH-1:0] sum_row;
    logic [WIDTH-1:0] carry_row;
    logic [WIDTH-1:0] total;
    logic             overflow;
    logic [7:0]       rounded;

    for (genvar column = 0; column < WIDTH; column++) begin : g_rows
        localparam int HEIGHT = tree_shape(LEVELS, column, SHAPE_HEIGHT);
        if (HEIGHT > 0) begin : g_sum
            assign sum_row[column] = g_level[LEVELS].g_column[column].bits[0];
        end else begin : g_no_sum
            assign sum_row[column] = 1'b0;
        end
        if (HEIGHT > 1) begin : g_carry
            assign carry_row[column] = g_level[LEVELS].g_column[column].bits[1];
        end else begin : g_no_carry
            assign carry_row[column] = 1'b0;
        end
    end

    assign total = sum_row + carry_row;
    assign overflow = (total[WIDTH-1:14] != '0) && (total[WIDTH-1:14] != '1);
    assign rounded = overflow ? {total[WIDTH-1], {7{~total[WIDTH-1]}}} : total[14:7];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_sample <= 8'd0;
            out_gate <= 1'b0;
            out_marker <= 1'b0;
        end else begin
            out_valid <= tree_valid & ~clear;
            out_sample <= rounded;
            out_gate <= tree_gate & ~clear;
            out_marker <= tree_marker & ~clear;
        end
    end

endmodule
