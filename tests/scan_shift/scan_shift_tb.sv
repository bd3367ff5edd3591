`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 4;
    localparam realtime PERIOD = 40.0;

    logic       core_clk = 1'b0;
    logic [3:0] scan_in = 4'd0;
    logic [5:0] afe_a_sample;
    logic [5:0] afe_b_sample;
    wire  [7:0] fmt_data;
    wire        fmt_clk;
    wire        fmt_valid;
    wire        fmt_block_start;
    wire        servo_clk;
    wire        servo_frame;
    wire        servo_data;
    wire        spi_miso;
    wire        irq;
    wire        bist_done;
    wire        bist_fail;

    // scan inputs are afe_a_sample[1:0] then afe_b_sample[1:0]
    assign afe_a_sample = {4'd0, scan_in[1:0]};
    assign afe_b_sample = {4'd0, scan_in[3:2]};

    weaverbird u_chip (
        .afe_clk        (1'b0),
        .afe_a_gate     (1'b0),
        .afe_b_gate     (1'b0),
        .afe_a_sample   (afe_a_sample),
        .afe_b_sample   (afe_b_sample),
        .fmt_clk        (fmt_clk),
        .fmt_data       (fmt_data),
        .fmt_valid      (fmt_valid),
        .fmt_block_start(fmt_block_start),
        .fmt_ready      (1'b0),
        .servo_clk      (servo_clk),
        .servo_frame    (servo_frame),
        .servo_data     (servo_data),
        .core_clk       (core_clk),
        .rst_n          (1'b1),
        .spi_clk        (1'b0),
        .spi_cs_n       (1'b1),
        .spi_mosi       (1'b0),
        .spi_miso       (spi_miso),
        .irq            (irq),
        .head_switch    (1'b0),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail)
    );

    always #(PERIOD / 2) core_clk = ~core_clk;

    int input_bit [CHAINS];
    int output_bit [CHAINS];
    int length [CHAINS];
    int shift [CHAINS];
    bit driven [CHAINS][$];
    bit seen [CHAINS][$];

    function automatic bit pattern(input int cycle, input int window);
        case (cycle / window)
            0: return 1'b0;
            1: return cycle == window;
            2: return 1'($urandom);
            default: return 1'b0;
        endcase
    endfunction

    initial begin
        int window;
        int cycles;
        int failures;

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("in%0d=%%d", chain), input_bit[chain])
                    || !$value$plusargs($sformatf("out%0d=%%d", chain), output_bit[chain])
                    || !$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
                    || !$value$plusargs($sformatf("shift%0d=%%d", chain), shift[chain])) begin
                $fatal(1, "scan shift: chain %0d is not described on the command line", chain);
            end
        end

        // zeros, a marching one, random bits, zeros, each a window long
        window = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] > window) begin
                window = length[chain];
            end
        end
        window = window + 8;
        cycles = 4 * window;

        // drive a quarter period after the rising edge, strobe a quarter before the next
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge core_clk);
            #(PERIOD / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                bit value;
                value = pattern(cycle, window);
                scan_in[input_bit[chain]] = value;
                driven[chain].push_back(value);
            end
            #(PERIOD / 2);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain].push_back(fmt_data[output_bit[chain]]);
            end
        end

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int arrival;
            int wrong;

            arrival = -1;
            for (int cycle = window; cycle < 3 * window && arrival < 0; cycle++) begin
                if (seen[chain][cycle]) begin
                    arrival = cycle - window;
                end
            end

            wrong = 0;
            for (int cycle = window; cycle < cycles; cycle++) begin
                if (seen[chain][cycle] != driven[chain][cycle - shift[chain]]) begin
                    wrong++;
                end
            end

            $display("chain %0d: %0d flops, scan_in[%0d] to fmt_data[%0d], %0d shifts expected, marching one after %0d, %0d of %0d bits wrong",
                chain, length[chain], input_bit[chain], output_bit[chain], shift[chain],
                arrival, wrong, cycles - window);
            if (arrival != shift[chain] || wrong != 0) begin
                failures++;
            end
        end

        if (failures != 0) begin
            $fatal(1, "scan shift: %0d of %0d chains failed", failures, CHAINS);
        end
        $display("scan shift: %0d chains passed, %0d cycles at %0.0f ns", CHAINS, cycles, PERIOD);
        $finish;
    end

endmodule
