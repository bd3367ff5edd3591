// three taps undo the 0.1, 1, 0.2 of the bench channel and scale 5.5 LSB to 16,
// so the equalized target is one sample behind the samples instead of five and
// almost nothing of the first detected bits lies in samples that the channel
// never took
int start_taps [3] = '{372, -76, 15};

// a run of ones, then a comma and a header with a parity error, gate high
function automatic int push_start_block(input int ones);
    tape_entry_t entry;
    logic [9:0]  words [8];
    logic        disparity;
    int          comma_index;

    entry.first = 1'b0;
    entry.track = NO_TRACK;
    entry.gate = 2'b11;
    entry.comma = 2'b00;
    entry.bits = 2'b11;
    for (int i = 0; i < ones; i++) begin
        tape.push_back(entry);
    end
    comma_index = next_pop_index + tape.size();

    disparity = 1'b1;
    words[0] = encode_comma(disparity);
    words[1] = encode_byte(8'h15, disparity);
    words[2] = encode_byte(8'h3c, disparity);
    words[3] = encode_byte(8'h15 ^ 8'h3c ^ 8'h24, disparity);
    for (int w = 4; w < 8; w++) begin
        words[w] = encode_byte(8'(w * 37), disparity);
    end
    for (int w = 0; w < 8; w++) begin
        for (int i = 9; i >= 0; i--) begin
            entry.bits = {2{words[w][i]}};
            entry.comma = (w == 0 && i == 0) ? 2'b11 : 2'b00;
            tape.push_back(entry);
        end
    end

    entry.comma = 2'b00;
    for (int i = 0; i < 200; i++) begin
        entry.bits = {2{pattern_bit(i)}};
        tape.push_back(entry);
    end
    return comma_index;
endfunction

// a channel takes first the sample captured 0 to 7 ns after the 24th bit of
// the releasing write, and its first detected bit is the code bit of the
// sample before that one
task automatic release_at_comma(input realtime delay, input logic [15:0] bad);
    int comma_index;

    set_control(16'h000f);
    wait_time(1000.0);
    comma_index = push_start_block(400);
    spi_write_at(sample_time_ahead(comma_index) + delay, ADDRESS_CONTROL, 16'h0003);
    wait_samples(comma_index + 200 - sample_index);
    expect_register(ADDRESS_A_BLOCKS_BAD, bad);
    expect_register(ADDRESS_B_BLOCKS_BAD, bad);
    expect_register(ADDRESS_A_VIOLATIONS, 16'h0000);
    expect_register(ADDRESS_B_VIOLATIONS, 16'h0000);
endtask

task automatic detector_start_cases();
    int tap;

    for (int k = 0; k < EQUALIZER_TAPS; k++) begin
        tap = (k < 3) ? start_taps[k] : 0;
        if (chip_taps[0][k] != tap) begin
            spi_write(ADDRESS_A_COEFFICIENT + 7'(k), 16'(tap) & 16'h03ff);
        end
        if (chip_taps[1][k] != tap) begin
            spi_write(ADDRESS_B_COEFFICIENT + 7'(k), 16'(tap) & 16'h03ff);
        end
    end

    case_name("soft reset released two or three samples ahead of a comma: its bad header counts");
    release_at_comma(-40.0, 16'd1);

    // the detector gives zeros for the bits before its first, so the comma
    // loses its leading ones
    case_name("soft reset released as a comma starts: no sync, nothing counted");
    release_at_comma(22.0, 16'd0);
endtask
