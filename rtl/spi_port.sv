module spi_port (
    input  logic        spi_clk,
    input  logic        spi_rst_n,
    input  logic        spi_frame_rst_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        request_toggle,
    output logic        request_write,
    output logic [6:0]  request_address,
    output logic [15:0] request_data,
    input  logic [15:0] read_data
);

    // bit count and shift register
    // The count stops at 32 so that extra clocks at the end of a frame never
    // reach the request bits again.
    logic [5:0]  bit_count;
    logic        frame_write;
    logic [21:0] frame_bits;

    always_ff @(posedge spi_clk or negedge spi_frame_rst_n) begin
        if (!spi_frame_rst_n) begin
            bit_count <= 6'd0;
        end else if (!bit_count[5]) begin
            bit_count <= bit_count + 6'd1;
        end
    end

    always_ff @(posedge spi_clk or negedge spi_frame_rst_n) begin
        if (!spi_frame_rst_n) begin
            frame_write <= 1'b0;
        end else if (bit_count == 6'd0) begin
            frame_write <= spi_mosi;
        end
    end

    always_ff @(posedge spi_clk or negedge spi_frame_rst_n) begin
        if (!spi_frame_rst_n) begin
            frame_bits <= 22'd0;
        end else begin
            frame_bits <= {frame_bits[20:0], spi_mosi};
        end
    end

    // request to the core
    logic write_complete;
    logic read_complete;

    assign write_complete = frame_write & (bit_count == 6'd23);
    assign read_complete = ~frame_write & (bit_count == 6'd7);

    always_ff @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            request_toggle <= 1'b0;
        end else if (write_complete || read_complete) begin
            request_toggle <= ~request_toggle;
        end
    end

    always_ff @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            request_write <= 1'b0;
            request_address <= 7'd0;
            request_data <= 16'd0;
        end else if (write_complete) begin
            request_write <= 1'b1;
            request_address <= frame_bits[21:15];
            request_data <= {frame_bits[14:0], spi_mosi};
        end else if (read_complete) begin
            request_write <= 1'b0;
            request_address <= {frame_bits[5:0], spi_mosi};
        end
    end

    // read data, launched on the falling edge for bits 17 to 32
    logic data_phase;

    assign data_phase = ~frame_write & (bit_count[5:4] == 2'b01);

    always_ff @(negedge spi_clk or negedge spi_frame_rst_n) begin
        if (!spi_frame_rst_n) begin
            spi_miso <= 1'b0;
        end else begin
            spi_miso <= data_phase & read_data[~bit_count[3:0]];
        end
    end

endmodule
