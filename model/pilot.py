import math

WINDOW = 4096
GROUP = 16
GROUPS = WINDOW // GROUP
FRAME_BITS = 68

COSINE = [int(round(127 * math.cos(2 * math.pi * q / 64))) for q in range(64)]
SINE = [int(round(127 * math.sin(2 * math.pi * q / 64))) for q in range(64)]


def saturate(value, low, high):
    return max(low, min(high, value))


def tone_amplitude(sums, increment):
    in_phase = 0
    quadrature = 0
    for group, total in enumerate(sums):
        phase = (group * increment) & 0xFFFF
        index = phase >> 10
        in_phase += total * COSINE[index]
        quadrature += total * SINE[index]
    larger = max(abs(in_phase), abs(quadrature))
    smaller = min(abs(in_phase), abs(quadrature))
    return larger + smaller // 2


def window_result(samples, increment_1, increment_2):
    assert len(samples) == WINDOW
    sums = [sum(int(value) for value in samples[start: start + GROUP]) for start in range(0, WINDOW, GROUP)]
    first = tone_amplitude(sums, increment_1)
    second = tone_amplitude(sums, increment_2)
    difference = saturate((first - second) >> 8, -32768, 32767)
    total = saturate((first + second) >> 8, 0, 65535)
    return difference & 0xFFFF, total


class PilotDemodulator:

    def __init__(self, increment_1=0, increment_2=0):
        self.increment_1 = increment_1
        self.increment_2 = increment_2
        self.restart()

    def restart(self):
        self.samples = []
        self.valid = True

    def step(self, sample, gate, marker, running):
        if marker:
            self.restart()
        self.samples.append(int(sample))
        self.valid &= bool(gate) and bool(running)
        if len(self.samples) < WINDOW:
            return None
        difference, total = window_result(self.samples, self.increment_1, self.increment_2)
        result = (self.valid, difference, total)
        self.restart()
        return result


def frame_word(result_a, result_b):
    valid_a, difference_a, sum_a = result_a
    valid_b, difference_b, sum_b = result_b
    word = (int(valid_b) << 1) | int(valid_a)
    for field in (difference_a, sum_a, difference_b, sum_b):
        word = (word << 16) | (field & 0xFFFF)
    return word


def frame_bits(word):
    return [(word >> (FRAME_BITS - 1 - index)) & 1 for index in range(FRAME_BITS)]
