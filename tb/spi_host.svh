localparam realtime SPI_HALF = 50.0;
localparam realtime SPI_SETTLE = 10.0;
localparam realtime SPI_GAP = 200.0;
localparam realtime RESET_GUARD = 1000.0;

realtime spi_free_time = 0.0;
realtime reset_release_time = 0.0;
int      spi_frames = 0;
// one frame of mode 0; clocks may be fewer than the frame to cut it, or more
int          request_length = 0;
logic [31:0] request_command = '0;
int          request_clocks = 0;
logic [31:0] request_received = '0;
logic        request_pending = 1'b0;

// only between tests, when no frame is in progress
function automatic void restart_spi_host();
    spi_free_time = 0.0;
    reset_release_time = 0.0;
    spi_frames = 0;
endfunction

// frames are run by one process, because the simulator copies a task into each of its callers
task automatic spi_frame(input int length, input logic [31:0] command, input int clocks, output logic [31:0] received);
    request_length = length;
    request_command = command;
    request_clocks = clocks;
    request_pending = 1'b1;
    wait (request_pending == 1'b0);
    received = request_received;
endtask

initial begin : spi_host
    realtime start;
    realtime rise;

    forever begin
        wait (request_pending == 1'b1);
        start = (spi_free_time > reset_release_time + RESET_GUARD) ? spi_free_time : reset_release_time + RESET_GUARD;
        if ($realtime < start) begin
            #(start - $realtime);
        end
        start = $realtime;
        request_received = '0;
        spi_mosi = request_command[31];
        spi_cs_n = 1'b0;
        for (int i = 0; i < request_clocks; i++) begin
            rise = start + SPI_HALF + 2.0 * SPI_HALF * real'(i);
            #(rise - $realtime);
            spi_clk = 1'b1;
            request_received = {request_received[30:0], spi_miso === 1'b1};
            if (spi_miso !== 1'b0 && spi_miso !== 1'b1) begin
                bench_error($sformatf("spi_miso unknown at bit %0d", i));
            end
            if (i == 23 && request_length == 24 && request_command[31]) begin
                register_written(request_command[30:24], request_command[23:8], $realtime);
            end
            #(SPI_HALF);
            spi_clk = 1'b0;
            #(SPI_SETTLE);
            spi_mosi = (i < 31) ? request_command[30 - i] : 1'b0;
        end
        #(SPI_SETTLE);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        spi_free_time = $realtime + SPI_GAP;
        spi_frames++;
        request_pending = 1'b0;
    end
end

task automatic spi_write(input logic [6:0] address, input logic [15:0] data, input int extra = 0);
    logic [31:0] received;

    spi_frame(24, {1'b1, address, data, 8'h00}, 24 + extra, received);
endtask

task automatic spi_read(input logic [6:0] address, output logic [15:0] data, input int extra = 0);
    logic [31:0] received;

    spi_frame(32, {1'b0, address, 24'h000000}, 32 + extra, received);
    if (extra > 0) begin
        received = received >> extra;
    end
    if (received[31:16] !== 16'h0000) begin
        bench_error($sformatf("spi_miso not low in the first 16 bits of a read of %h: %h", address, received[31:16]));
    end
    data = received[15:0];
endtask

task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input logic [15:0] mask = 16'hffff);
    logic [15:0] data;

    spi_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
        bench_error($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
    end
endtask

task automatic expect_status_bit(input int bit_index, input logic expected, input string what);
    logic [15:0] data;

    spi_read(ADDRESS_STATUS, data);
    if (data[bit_index] !== expected) begin
        bench_error($sformatf("STATUS %h: bit %0d (%s) is %b, expected %b", data, bit_index, what, data[bit_index], expected));
    end
endtask

// write timed so that its 24th bit is sampled at the given moment
task automatic spi_write_at(input realtime moment, input logic [6:0] address, input logic [15:0] data);
    realtime start;

    start = moment - SPI_HALF - 2.0 * SPI_HALF * 23.0;
    if (start < $realtime || start < spi_free_time) begin
        bench_error("bench: timed SPI write asked for too late");
    end else begin
        #(start - $realtime);
    end
    spi_write(address, data);
endtask

task automatic set_control(input logic [15:0] data);
    spi_write(ADDRESS_CONTROL, data);
endtask

task automatic program_channels();
    for (int k = 0; k < COEFFICIENT_SLOTS; k++) begin
        if (equalizer_taps[k] != 0) begin
            spi_write(ADDRESS_A_COEFFICIENT + 7'(k), 16'(equalizer_taps[k]) & 16'h03ff);
            spi_write(ADDRESS_B_COEFFICIENT + 7'(k), 16'(equalizer_taps[k]) & 16'h03ff);
        end
    end
    spi_write(ADDRESS_PILOT_INC_1, pilot_increment_setting[0]);
    spi_write(ADDRESS_PILOT_INC_2, pilot_increment_setting[1]);
endtask

task automatic program_inverse(input int set_a, input int set_b);
    for (int k = 0; k < EQUALIZER_TAPS; k++) begin
        spi_write(ADDRESS_A_COEFFICIENT + 7'(k), 16'(inverse_taps[set_a][k]) & 16'h03ff);
        spi_write(ADDRESS_B_COEFFICIENT + 7'(k), 16'(inverse_taps[set_b][k]) & 16'h03ff);
    end
endtask
