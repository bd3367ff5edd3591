// bench channel of the reference model (Reference model, Bench channel): EPR4 convolved with
// 0.1, 1, 0.2 on NRZ symbols, and the ten taps that its least-squares design gives
localparam int RESPONSE_LENGTH = 6;
real channel_response [RESPONSE_LENGTH] = '{0.1, 1.1, 1.1, -0.9, -1.2, -0.2};

// sample LSBs for one unit of the response, and the noise in LSBs rms
real sample_scale = 5.5;
real noise_rms = 1.0;

// pilot tones in LSBs, their start phases and their increments per group of 16 samples
// the increments have low bits set, which makes the low phase bits carry
real pilot_amplitude [2] = '{1.0, 0.6};
real pilot_phase [2] = '{0.3, 1.9};
logic [15:0] pilot_increment_setting [2] = '{16'd1541, 16'd2563};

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

    if (inverse_channel) begin
        return inverse_sample(head, code_bit);
    end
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

// The inverse channel solves each sample from the ones before it, so that the equalizer output
// given by the register formula sits on the EPR4 target of the code bits five samples back.
localparam int EQUALIZER_TAPS = 14;
localparam int HISTORY = EQUALIZER_TAPS - 1;
localparam int TARGET_LAG = 5;
localparam int TIE_SPACING = 24;
localparam int TIE_SIGN [4] = '{1, 1, -1, -1};

// Tap 0 dominates, which keeps the inverse filter stable. The other taps put patterns into
// the Booth digits that the bench channel never uses: all ones in bits 5:3 of tap 2, a nonzero
// digit 4 in taps 6 and 11, and a digit 2 of +2 in tap 13.
int inverse_taps [2][EQUALIZER_TAPS] = '{
    '{511, 40, -134, -52, -43, 42, 130, -49, 24, 57, -11, 168, 21, -104},
    '{511, 37, 60, -9, -17, 60, -146, -36, 11, -35, 12, -166, 53, 91}
};

logic inverse_channel = 1'b0;
int   chip_taps [2][EQUALIZER_TAPS];
int   driven [2][HISTORY];
int   code_history [2][TARGET_LAG + 4];
int   planned [2][$];
int   since_tie [2] = '{0, 0};
int   ties_made [2] = '{0, 0};

function automatic void clear_chip_taps();
    for (int head = 0; head < 2; head++) begin
        for (int k = 0; k < EQUALIZER_TAPS; k++) begin
            chip_taps[head][k] = 0;
        end
    end
endfunction

function automatic void restart_channel();
    for (int head = 0; head < 2; head++) begin
        tone_clock[head] = 0;
        for (int k = 0; k < RESPONSE_LENGTH; k++) begin
            symbol_history[head][k] = -1.0;
        end
        for (int k = 0; k < HISTORY; k++) begin
            driven[head][k] = 0;
        end
        for (int k = 0; k < TARGET_LAG + 4; k++) begin
            code_history[head][k] = 0;
        end
        planned[head].delete();
        since_tie[head] = 0;
        ties_made[head] = 0;
    end
    inverse_channel = 1'b0;
    clear_chip_taps();
endfunction

// 16 m of the code bits ending back samples ago
function automatic int epr4_level(input int head, input int back);
    return 16 * (code_history[head][back] + code_history[head][back + 1] - code_history[head][back + 2] - code_history[head][back + 3]);
endfunction

function automatic int equalizer_level(input int head, input int sample, input int rest);
    int level;

    level = (chip_taps[head][0] * sample + rest + 64) >>> 7;
    if (level > 127) begin
        return 127;
    end
    if (level < -128) begin
        return -128;
    end
    return level;
endfunction

// window[j] holds x[n - HISTORY + j], so position HISTORY is the sample being solved
function automatic int tap_sum(input int head, input int window [HISTORY + 4], input int position);
    int total = 0;

    for (int k = 1; k < EQUALIZER_TAPS; k++) begin
        total += chip_taps[head][k] * window[position - k];
    end
    return total;
endfunction

function automatic int first_guess(input int head, input int target, input int rest);
    return $rtoi($floor((128.0 * real'(target) - real'(rest)) / real'(chip_taps[head][0]) + 0.5));
endfunction

function automatic logic in_range(input int sample);
    return sample >= -32 && sample <= 31;
endfunction

// Four samples that put the output midway between the sent bits and the same bits with the
// 0 five samples back turned to 1. Both paths then have the same metric where they meet, and
// only the tie rule keeps the sent bit, so an error of one LSB in the equalizer or one unit in
// a branch metric changes the detected bits.
function automatic logic plan_tie(input int head);
    int window [HISTORY + 4];
    int target [4];
    int rest [4];
    int guess [4];
    int error [4];
    int best [4];
    int best_cost = -1;
    int cost;

    for (int j = 0; j < HISTORY; j++) begin
        window[j] = driven[head][HISTORY - 1 - j];
    end
    for (int i = 0; i < 4; i++) begin
        target[i] = epr4_level(head, TARGET_LAG - i);
    end
    rest[0] = tap_sum(head, window, HISTORY);
    guess[0] = first_guess(head, target[0] + 16 * TIE_SIGN[0], rest[0]);
    for (int d0 = -2; d0 <= 2; d0++) begin
        window[HISTORY] = guess[0] + d0;
        if (!in_range(window[HISTORY])) continue;
        error[0] = equalizer_level(head, window[HISTORY], rest[0]) - target[0];
        rest[1] = tap_sum(head, window, HISTORY + 1);
        guess[1] = first_guess(head, target[1] + 16 * TIE_SIGN[1], rest[1]);
        for (int d1 = -2; d1 <= 2; d1++) begin
            window[HISTORY + 1] = guess[1] + d1;
            if (!in_range(window[HISTORY + 1])) continue;
            error[1] = equalizer_level(head, window[HISTORY + 1], rest[1]) - target[1];
            rest[2] = tap_sum(head, window, HISTORY + 2);
            guess[2] = first_guess(head, target[2] + 16 * TIE_SIGN[2], rest[2]);
            for (int d2 = -2; d2 <= 2; d2++) begin
                window[HISTORY + 2] = guess[2] + d2;
                if (!in_range(window[HISTORY + 2])) continue;
                error[2] = equalizer_level(head, window[HISTORY + 2], rest[2]) - target[2];
                rest[3] = tap_sum(head, window, HISTORY + 3);
                guess[3] = first_guess(head, target[3] + 16 * TIE_SIGN[3], rest[3]);
                for (int d3 = -2; d3 <= 2; d3++) begin
                    window[HISTORY + 3] = guess[3] + d3;
                    if (!in_range(window[HISTORY + 3])) continue;
                    error[3] = equalizer_level(head, window[HISTORY + 3], rest[3]) - target[3];
                    if (TIE_SIGN[0] * error[0] + TIE_SIGN[1] * error[1] + TIE_SIGN[2] * error[2] + TIE_SIGN[3] * error[3] != 64) continue;
                    cost = 0;
                    for (int i = 0; i < 4; i++) begin
                        cost += (error[i] - 16 * TIE_SIGN[i]) * (error[i] - 16 * TIE_SIGN[i]);
                    end
                    if (best_cost < 0 || cost < best_cost) begin
                        best_cost = cost;
                        for (int i = 0; i < 4; i++) begin
                            best[i] = window[HISTORY + i];
                        end
                    end
                end
            end
        end
    end
    if (best_cost < 0) begin
        return 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
        planned[head].push_back(best[i]);
    end
    ties_made[head]++;
    return 1'b1;
endfunction

function automatic logic [5:0] inverse_sample(input int head, input logic code_bit);
    int window [HISTORY + 4];
    int rest;
    int target;
    int guess;
    int sample;
    int miss;
    int best_miss = -1;

    if (chip_taps[head][0] <= 0) begin
        bench_error("bench: the inverse channel needs a positive tap 0");
        return 6'd0;
    end
    for (int k = TARGET_LAG + 3; k > 0; k--) begin
        code_history[head][k] = code_history[head][k - 1];
    end
    code_history[head][0] = code_bit ? 1 : -1;

    since_tie[head]++;
    if (planned[head].size() == 0 && since_tie[head] >= TIE_SPACING && code_history[head][TARGET_LAG] < 0) begin
        if (plan_tie(head)) begin
            since_tie[head] = 0;
        end
    end

    if (planned[head].size() > 0) begin
        sample = planned[head].pop_front();
    end else begin
        for (int j = 0; j < HISTORY; j++) begin
            window[j] = driven[head][HISTORY - 1 - j];
        end
        rest = tap_sum(head, window, HISTORY);
        target = epr4_level(head, TARGET_LAG);
        guess = first_guess(head, target, rest);
        sample = (guess > 31) ? 31 : (guess < -32) ? -32 : guess;
        for (int d = -2; d <= 2; d++) begin
            if (!in_range(guess + d)) continue;
            miss = equalizer_level(head, guess + d, rest) - target;
            miss = (miss < 0) ? -miss : miss;
            if (best_miss < 0 || miss < best_miss) begin
                best_miss = miss;
                sample = guess + d;
            end
        end
    end

    for (int k = HISTORY - 1; k > 0; k--) begin
        driven[head][k] = driven[head][k - 1];
    end
    driven[head][0] = sample;
    return 6'(sample);
endfunction
