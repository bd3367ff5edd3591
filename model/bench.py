import argparse
import sys

import numpy as np

from channel import ChannelModel, design_equalizer, receive, signal_to_noise
from equalizer import equalize
from recording import build_track
from system import random_track
from viterbi import DEPTH, detect_batch

BENCH_CHANNEL = ChannelModel()
BENCH_TAPS = 10
BENCH_COEFFICIENTS = (-15, 18, -36, 0, 332, -38, -26, 18, -16, 2)
BENCH_DELAY = 5


def track_rows(count, rng, payload=None):
    return np.stack([build_track(random_track(rng, payload)).bits for _ in range(count)])


def detector_errors(bits, channel, coefficients, delay, noise, rng, depths=(DEPTH,), settle=200):
    levels = np.stack([equalize(coefficients, receive(channel, row, rng, noise=noise)) for row in bits])
    best, unmerged = detect_batch(levels)
    length = bits.shape[1]
    errors = {}
    open_paths = {}
    for depth in depths:
        shift = np.uint64(depth - 1)
        decided = ((best >> shift) & np.uint64(1)).astype(np.uint8)
        lag = depth - 1 + delay
        errors[depth] = int(np.count_nonzero(decided[:, settle:] != bits[:, settle - lag: length - lag]))
        open_paths[depth] = int(np.count_nonzero((unmerged[:, settle:] >> shift) & np.uint64(1)))
    return errors, open_paths, bits[:, settle:].size


def main():
    parser = argparse.ArgumentParser(description="Equalizer taps and error rates of the bench channel.")
    parser.add_argument("--tracks", type=int, default=40, help="tracks per error-rate point")
    parser.add_argument("--sweep", type=float, nargs="*", help="also run these noise levels at several survivor depths")
    arguments = parser.parse_args()

    channel = BENCH_CHANNEL
    coefficients, delay, error = design_equalizer(channel, BENCH_TAPS)
    print("channel response", channel.response, "gain", channel.gain)
    print("pilot amplitudes", channel.pilot_amplitude, "increments", channel.pilot_increment, "phases", channel.pilot_phase)
    print(f"noise {channel.noise} LSB rms, SNR {signal_to_noise(channel):.2f} dB")
    print("coefficients", " ".join(str(value) for value in coefficients))
    print("coefficients hex", " ".join(f"{value & 0x3FF:03x}" for value in coefficients))
    print(f"target delay {delay} samples, mean square error {error:.2f}")
    if tuple(coefficients) != BENCH_COEFFICIENTS or delay != BENCH_DELAY:
        print("design differs from BENCH_COEFFICIENTS")
        return 1

    rng = np.random.default_rng(2024)
    for name, payload in (("random", None), ("0xB5", 0xB5), ("0x4A", 0x4A)):
        bits = track_rows(arguments.tracks, rng, payload)
        errors, _, total = detector_errors(bits, channel, coefficients, delay, channel.noise, rng)
        print(f"payload {name}: {errors[DEPTH]} errors in {total} bits at the bench noise")

    if arguments.sweep is None:
        return 0
    depths = (12, 16, 20, 24, 28, 32)
    for noise in arguments.sweep or (1.0, 1.5, 2.0, 2.25, 2.5, 2.75, 3.0):
        bits = track_rows(arguments.tracks, rng)
        errors, open_paths, total = detector_errors(bits, channel, coefficients, delay, noise, rng, depths)
        print(f"noise {noise:.2f} SNR {signal_to_noise(channel, noise):5.2f} dB bits {total}")
        print("  errors by depth  ", " ".join(f"{depth}:{errors[depth]}" for depth in depths))
        print("  unmerged by depth", " ".join(f"{depth}:{open_paths[depth]}" for depth in depths))
    return 0


if __name__ == "__main__":
    sys.exit(main())
