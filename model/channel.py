from dataclasses import dataclass

import numpy as np

from equalizer import equalize

EPR4 = (1, 1, -1, -1)


@dataclass(frozen=True)
class ChannelModel:
    response: tuple = (0.1, 1.1, 1.1, -0.9, -1.2, -0.2)
    gain: float = 5.5
    noise: float = 1.0
    pilot_amplitude: tuple = (1.0, 0.6)
    pilot_increment: tuple = (1536, 2560)
    pilot_phase: tuple = (0.3, 1.9)

    def pilot_frequency(self, tone):
        # cycles per sample, from the increment per group of 16 samples
        return self.pilot_increment[tone] / float(1 << 20)


def nrz(bits):
    return 2 * np.asarray(bits, dtype=np.int64) - 1


def ideal_levels(bits):
    return np.convolve(nrz(bits), EPR4)[: len(bits)]


def pilot_tones(channel, count, start=0):
    index = np.arange(start, start + count, dtype=np.float64)
    tones = np.zeros(count)
    for tone in range(2):
        omega = 2.0 * np.pi * channel.pilot_frequency(tone)
        tones += channel.pilot_amplitude[tone] * np.cos(omega * index + channel.pilot_phase[tone])
    return tones


def readback(channel, bits, rng, start=0, noise=None):
    sigma = channel.noise if noise is None else noise
    signal = channel.gain * np.convolve(nrz(bits), channel.response)[: len(bits)]
    return signal + pilot_tones(channel, len(bits), start) + sigma * rng.standard_normal(len(bits))


def quantize(analog):
    return np.clip(np.floor(np.asarray(analog) + 0.5), -32, 31).astype(np.int64)


def receive(channel, bits, rng, start=0, noise=None):
    return quantize(readback(channel, bits, rng, start, noise))


def signal_to_noise(channel, noise=None):
    sigma = channel.noise if noise is None else noise
    power = channel.gain ** 2 * float(np.sum(np.square(channel.response)))
    return 10.0 * np.log10(power / sigma ** 2)


def design_equalizer(channel, taps=10, length=200000, seed=1):
    # the fit runs on quantized samples with noise and tones, so the taps weigh them
    # too, and the target delay with the lowest error after rounding is kept
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, length)
    samples = receive(channel, bits, rng)
    levels = ideal_levels(bits)
    rows = np.lib.stride_tricks.sliding_window_view(samples, taps)[:, ::-1].astype(np.float64)
    first = taps - 1
    best = None
    for delay in range(0, taps + len(channel.response)):
        if delay > first:
            continue
        target = 16.0 * levels[first - delay: len(levels) - delay]
        weights, *_ = np.linalg.lstsq(rows, target, rcond=None)
        coefficients = np.clip(np.round(128.0 * weights), -512, 511).astype(np.int64)
        output = equalize(coefficients, samples)[first:]
        error = float(np.mean(np.square(output - target)))
        if best is None or error < best[2]:
            best = (coefficients, delay, error)
    coefficients, delay, error = best
    return [int(value) for value in coefficients], delay, error
