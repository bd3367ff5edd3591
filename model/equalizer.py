import numpy as np

PIPELINE_DEPTH = 3


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def coefficient_value(word):
    word &= 0x3FF
    return word - 0x400 if word & 0x200 else word


def equalize(coefficients, samples, history=None):
    coefficients = np.asarray(coefficients, dtype=np.int64)
    samples = np.asarray(samples, dtype=np.int64)
    taps = len(coefficients)
    if history is None:
        history = np.zeros(taps - 1, dtype=np.int64)
    extended = np.concatenate([np.asarray(history, dtype=np.int64)[-(taps - 1):], samples]) if taps > 1 else samples
    sums = np.convolve(extended, coefficients)[taps - 1: taps - 1 + len(samples)]
    return saturate((sums + 64) >> 7, 8)


class Equalizer:
    def __init__(self, coefficients):
        self.coefficients = [int(value) for value in coefficients]
        self.clear()

    def clear(self):
        self.line = [0] * len(self.coefficients)

    def step(self, sample):
        self.line = [int(sample)] + self.line[:-1]
        total = sum(c * x for c, x in zip(self.coefficients, self.line))
        return int(saturate((total + 64) >> 7, 8))
