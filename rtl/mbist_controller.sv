module mbist_controller (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       start,
    output logic       busy,
    output logic       done,
    output logic       fail,
    output logic [9:0] result,
    output logic       finished,
    output logic       clock_enable,
    output logic       bist_enable,
    output logic       bist_write,
    output logic       bist_read,
    output logic [7:0] bist_address,
    output logic       bist_invert,
    output logic       bist_checker,
    output logic       bist_clear,
    output logic       bist_finish,
    input  logic [9:0] fail_flags
);

    typedef enum logic [2:0] {
        IDLE,
        SETTLE,
        MARCH,
        DRAIN,
        RELEASE
    } phase_t;

    phase_t     phase;
    logic [2:0] wait_count;
    logic [2:0] element;
    logic       second;

    // march c- elements
    // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
    logic paired;
    logic descending;
    logic last_address;
    logic last_access;
    logic element_done;

    assign paired = (element != 3'd0) & (element != 3'd5);
    assign descending = (element == 3'd3) | (element == 3'd4);
    assign last_address = descending ? (bist_address == 8'h00) : (bist_address == 8'hFF);
    assign element_done = last_address & (second | ~paired);
    assign last_access = element_done & (element == 3'd5) & bist_checker;

    // access strobes and data inversion
    // In a pair the read expects the old value and the write stores its
    // inverse, so odd elements invert the write and even ones the read.
    logic marching;

    assign marching = (phase == MARCH);
    assign bist_read = marching & ((paired & ~second) | (element == 3'd5));
    assign bist_write = marching & ((paired & second) | (element == 3'd0));
    assign bist_invert = marching & paired & (second == element[0]);

    // sequence
    // A_BIST_EN follows bist_enable two stages later in each wrapper, and the
    // wrappers block accesses around its change, so four idle cycles follow
    // each edge of the enable. The result is taken eight cycles after the last
    // read, when the compare of that read has reached the fail flags.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            wait_count <= 3'd0;
        end else begin
            unique case (phase)
                IDLE: begin
                    if (start) begin
                        phase <= SETTLE;
                        wait_count <= 3'd3;
                    end
                end
                SETTLE: begin
                    wait_count <= wait_count - 3'd1;
                    if (wait_count == 3'd0) begin
                        phase <= MARCH;
                    end
                end
                MARCH: begin
                    if (last_access) begin
                        phase <= DRAIN;
                        wait_count <= 3'd7;
                    end
                end
                DRAIN: begin
                    wait_count <= wait_count - 3'd1;
                    if (wait_count == 3'd0) begin
                        phase <= RELEASE;
                        wait_count <= 3'd3;
                    end
                end
                RELEASE: begin
                    wait_count <= wait_count - 3'd1;
                    if (wait_count == 3'd0) begin
                        phase <= IDLE;
                    end
                end
            endcase
        end
    end

    // address and element stepping
    // Where the direction changes between elements (2 to 3, 4 to 5) the
    // address stays; everywhere else it steps and wraps into the next element.
    logic direction_change;
    logic address_step;

    assign direction_change = (element == 3'd2) | (element == 3'd4);
    assign address_step = (second | ~paired) & ~(element_done & direction_change);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            element <= 3'd0;
            second <= 1'b0;
            bist_address <= 8'h00;
            bist_checker <= 1'b0;
        end else if (phase == IDLE) begin
            element <= 3'd0;
            second <= 1'b0;
            bist_address <= 8'h00;
            bist_checker <= 1'b0;
        end else if (marching) begin
            second <= paired & ~second;
            if (element_done) begin
                if (element == 3'd5) begin
                    element <= 3'd0;
                    bist_checker <= 1'b1;
                end else begin
                    element <= element + 3'd1;
                end
            end
            if (address_step) begin
                bist_address <= descending ? bist_address - 8'd1 : bist_address + 8'd1;
            end
        end
    end

    // enables, result and hand-shake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            fail <= 1'b0;
            result <= 10'd0;
            finished <= 1'b0;
            clock_enable <= 1'b0;
            bist_enable <= 1'b0;
            bist_clear <= 1'b0;
            bist_finish <= 1'b0;
        end else begin
            bist_clear <= 1'b0;
            bist_finish <= 1'b0;
            finished <= 1'b0;
            if (phase == IDLE && start) begin
                busy <= 1'b1;
                done <= 1'b0;
                fail <= 1'b0;
                result <= 10'd0;
                clock_enable <= 1'b1;
                bist_enable <= 1'b1;
                bist_clear <= 1'b1;
            end
            if (phase == DRAIN && wait_count == 3'd0) begin
                result <= fail_flags;
                bist_enable <= 1'b0;
            end
            if (phase == RELEASE && wait_count == 3'd0) begin
                busy <= 1'b0;
                done <= 1'b1;
                fail <= |result;
                finished <= 1'b1;
                clock_enable <= 1'b0;
                bist_finish <= 1'b1;
            end
        end
    end

endmodule
