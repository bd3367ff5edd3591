// bench channel of the reference model (Reference model, Bench channel): EPR4 convolved with
// 0.1, 1, 0.2 on NRZ symbols, and the ten taps that its least-squares design gives
localparam int RESPONSE_LENGTH = 6;
real channel_response [RESPONSE_LENGTH] = '{0.1, 1.1, 1.1, -0.9, -1.2, -0.2};

// sample LSBs for one unit of the response, and the noise in LSBs rms
real sample_scale = 5.5;
real noise_rms = 1.0;

// pilot tones in LSBs, their start phases and their increments per group of 16 samples
real pilot_amplitude [2] = '{1.0, 0.6};
real pilot_phase [2] = '{0.3, 1.9};
logic [15:0] pilot_increment_setting [2] = '{16'd1536, 16'd2560};

// equalizer coefficients in units of 1/128
localparam int COEFFICIENT_SLOTS = 16;
int equalizer_taps [COEFFICIENT_SLOTS] = '{-15, 18, -36, 0, 332, -38, -26, 18, -16, 2, 0, 0, 0, 0, 0, 0};

real    symbol_history [2][RESPONSE_LENGTH];
longint tone_clock [2];

function automatic real gaussian();
    real radius;
    real angle;

    radius = (real'($urandom) + 1.0) / 4294967296.0;
    angle = real'($urandom) / 4294967296.0;
    return $sqrt(-2.0 * $ln(radius)) * $cos(6.283185307179586 * angle);
endfunction

function automatic logic [5:0] read_back(input int head, input logic code_bit);
    real level = 0.0;
    real tone;
    int  quantized;

    for (int k = RESPONSE_LENGTH - 1; k > 0; k--) begin
        symbol_history[head][k] = symbol_history[head][k - 1];
    end
    symbol_history[head][0] = code_bit ? 1.0 : -1.0;
    for (int k = 0; k < RESPONSE_LENGTH; k++) begin
        level += channel_response[k] * symbol_history[head][k];
    end
    level *= sample_scale;

    for (int t = 0; t < 2; t++) begin
        tone = 6.283185307179586 * real'(pilot_increment_setting[t]) * real'(tone_clock[head]) / 1048576.0;
        level += pilot_amplitude[t] * $cos(tone + pilot_phase[t]);
    end
    tone_clock[head]++;

    level += noise_rms * gaussian();
    quantized = $rtoi($floor(level + 0.5));
    if (quantized > 31) begin
        quantized = 31;
    end
    if (quantized < -32) begin
        quantized = -32;
    end
    return quantized[5:0];
endfunction
