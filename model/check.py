import argparse
import sys
import time
import traceback

import numpy as np

import equalizer
import pilot
import recording
import viterbi
import writer
from bench import BENCH_CHANNEL, BENCH_COEFFICIENTS, BENCH_DELAY, BENCH_TAPS
from channel import design_equalizer, ideal_levels
from generate import CASES, all_vectors
from recording import Block, Track
from streamer import half_bytes
from system import CORE_PERIOD_NS, Setup, expected_tracks, random_track, record_heads, run, to_samples

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# code

@check
def code_known_words():
    known = [
        (0x00, -1, "1001110100"), (0x00, 1, "0110001011"), (0x03, -1, "1100011011"),
        (0xB5, -1, "1010101010"), (0x4A, 1, "0101010101"), (0xE7, -1, "1110001110"),
        (0xF1, -1, "1000110111"), (0xEB, 1, "1101001000"),
    ]
    for value, disparity, code in known:
        expect(recording.encode_byte(value, disparity)[0] == code, f"D{value & 31}.{value >> 5} at {disparity}")
    expect(recording.encode_comma(-1) == ("0011111010", 1), "K28.5 at -1")
    expect(recording.encode_comma(1) == ("1100000101", -1), "K28.5 at +1")


@check
def code_round_trip_and_disparity():
    for disparity in (-1, 1):
        for value in range(256):
            code, after = recording.encode_byte(value, disparity)
            balance = 2 * code.count("1") - 10
            expect(balance in (0, 2 * disparity * -1), f"balance of {value:02x} at {disparity}")
            expect(after == (disparity if balance == 0 else -disparity), f"disparity after {value:02x}")
            expect(recording.decode_word(int(code, 2)) == (value, False), f"decode {value:02x}")


@check
def code_stream_properties():
    rng = np.random.default_rng(3)
    disparity = -1
    pieces = []
    for value in rng.integers(0, 256, 20000):
        code, disparity = recording.encode_byte(int(value), disparity)
        pieces.append(code)
        if rng.random() < 0.02:
            code, disparity = recording.encode_comma(disparity)
            pieces.append(code)
    text = "".join(pieces)
    expect("111111" not in text and "000000" not in text, "run longer than five")
    expected = [index * 10 for index, piece in enumerate(pieces) if piece in (recording.COMMA_NEGATIVE, recording.COMMA_POSITIVE)]
    found = recording.find_commas(np.array([int(bit) for bit in text]))
    expect(found == expected, "comma outside a K28.5 word")


@check
def code_violation_rule():
    six_valid = {int(code, 2) for codes in recording.SIX_BIT.values() for code in codes}
    four_valid = {int(code, 2) for codes in recording.FOUR_BIT.values() for code in codes}
    expect(len(six_valid) == 46 and len(four_valid) == 12, "sub-block table sizes")
    alternate = {(0b100011, 0b0111), (0b010011, 0b0111), (0b001011, 0b0111),
                 (0b110100, 0b1000), (0b101100, 0b1000), (0b011100, 0b1000)}
    for word in range(1024):
        six, four = word >> 4, word & 15
        valid = six in six_valid and (four in four_valid or (six, four) in alternate)
        expect(recording.decode_word(word)[1] == (not valid), f"word {word:03x}")


@check
def scrambler_sequence():
    for address in range(64):
        stream = [int(bit) for bit in f"{0x80 | address:08b}"]
        while len(stream) < 256:
            position = len(stream) - 8
            stream.append(stream[position] ^ stream[position + 2] ^ stream[position + 3] ^ stream[position + 4])
        reference = [int("".join(map(str, stream[8 * k: 8 * k + 8])), 2) for k in range(32)]
        expect(recording.scrambler_bytes(address) == reference, f"scrambler of block {address}")
    state = 0x80
    seen = set()
    for _ in range(255):
        seen.add(state)
        state = ((state << 1) & 0xFF) | (((state >> 7) ^ (state >> 5) ^ (state >> 4) ^ (state >> 3)) & 1)
    expect(len(seen) == 255 and state == 0x80, "scrambler period is not 255")


@check
def track_layout():
    rng = np.random.default_rng(4)
    track = random_track(rng)
    built = recording.build_track(track)
    expect(len(built.bits) == 80 + 64 * 360 + 80, "track length")
    expect(built.commas == [80 + 360 * index for index in range(64)], "comma positions")
    for block, (start, end) in zip(track.blocks, built.block_spans):
        words = [recording.bits_to_word(built.bits[start + 10 * index: start + 10 * index + 10]) for index in range(1, 36)]
        decoded = [recording.decode_word(word) for word in words]
        expect(not any(violation for _, violation in decoded), "violation in a clean block")
        values = [value for value, _ in decoded]
        expect(values[:3] == [block.address, block.aux, block.address ^ block.aux], "header")
        key = recording.scrambler_bytes(block.address)
        expect([value ^ k for value, k in zip(values[3:], key)] == block.payload, "payload")


@check
def track_faults():
    rng = np.random.default_rng(5)
    payload = [int(value) for value in rng.integers(0, 256, 32)]
    for salt in range(8):
        for word in (1, 3, 4, 20, 35):
            track = Track(blocks=[Block(address=9, aux=0x21, payload=payload, violation_word=word)])
            built = recording.build_track(track, salt=salt)
            start = built.block_spans[0][0]
            flags = [recording.decode_word(recording.bits_to_word(built.bits[start + 10 * index: start + 10 * index + 10]))[1] for index in range(1, 36)]
            expect(flags == [index == word for index in range(1, 36)], f"violation in word {word}")
    header = Block(address=9, aux=0x21, payload=payload, parity_error=True).header_bytes()
    expect(header[2] != header[0] ^ header[1], "parity fault")
    expect(Block(address=9, aux=0, payload=payload, address_error=True).header_bytes()[0] >= 64, "address fault")
    built = recording.build_track(Track(blocks=[Block(address=9, aux=0, payload=payload, no_comma=True)]))
    expect(built.commas == [], "block without comma")


# equalizer

@check
def equalizer_arithmetic():
    rng = np.random.default_rng(6)
    for trial in range(40):
        taps = int(rng.integers(1, 16))
        coefficients = rng.integers(-512, 512, taps) if trial % 3 else rng.choice([-512, 511], taps)
        samples = rng.integers(-32, 32, 300) if trial % 2 else rng.choice([-32, 31], 300)
        vector = equalizer.equalize(coefficients, samples)
        stream = equalizer.Equalizer(coefficients)
        for index, sample in enumerate(samples):
            total = sum(int(coefficients[k]) * int(samples[index - k]) for k in range(taps) if index - k >= 0)
            direct = max(-128, min(127, (total + 64) // 128))
            expect(stream.step(sample) == direct == vector[index], f"output {index} of trial {trial}")
    expect(equalizer.coefficient_value(0x200) == -512 and equalizer.coefficient_value(0x1FF) == 511, "coefficient sign")


@check
def bench_coefficients():
    coefficients, delay, _ = design_equalizer(BENCH_CHANNEL, BENCH_TAPS)
    expect(tuple(coefficients) == BENCH_COEFFICIENTS and delay == BENCH_DELAY, f"design gives {coefficients} at delay {delay}")


# detector

def traceback_detector(levels, depth=viterbi.DEPTH):
    # squared-error metrics and traceback from the state of least metric (the
    # lowest on a tie), as a second form of the detector
    metrics = [0] * 8
    decisions = []
    outputs = []
    for sample in levels:
        choice = []
        new_metrics = []
        for state in range(8):
            bit = state >> 2
            costs = []
            for oldest in (0, 1):
                previous = ((state & 3) << 1) | oldest
                symbols = [2 * bit - 1, 2 * (previous >> 2) - 1, 2 * ((previous >> 1) & 1) - 1, 2 * (previous & 1) - 1]
                m = symbols[0] + symbols[1] - symbols[2] - symbols[3]
                costs.append(metrics[previous] + (int(sample) - 16 * m) ** 2)
            oldest = 1 if costs[1] < costs[0] else 0
            choice.append(oldest)
            new_metrics.append(costs[oldest])
        metrics = new_metrics
        decisions.append(choice)
        state = metrics.index(min(metrics))
        bits = []
        for step in range(min(depth, len(decisions))):
            bits.append(state >> 2)
            state = ((state & 3) << 1) | decisions[-1 - step][state]
        outputs.append(bits[depth - 1] if len(bits) == depth else 0)
    return outputs


@check
def detector_traceback_agrees():
    rng = np.random.default_rng(8)
    levels = np.concatenate([
        np.zeros(80, dtype=np.int64),
        rng.choice([-48, -16, 16, 48, 0, 32, -32], 600),
        np.clip(16 * ideal_levels(rng.integers(0, 2, 600)) + np.round(rng.normal(0, 9, 600)), -128, 127).astype(np.int64),
        rng.integers(-128, 128, 300),
    ])
    expect(list(viterbi.detect(levels)) == traceback_detector(levels), "register exchange and traceback differ")


@check
def detector_batch_agrees():
    rng = np.random.default_rng(9)
    levels = np.clip(16 * ideal_levels(rng.integers(0, 2, 2000)) + np.round(rng.normal(0, 12, 2000)), -128, 127).astype(np.int64)
    rows = levels.reshape(4, 500)
    best, _ = viterbi.detect_batch(rows)
    for row, words in zip(rows, best):
        batch = [int(word >> np.uint64(31)) & 1 for word in words]
        expect(batch == list(viterbi.detect(row)), "batch and sample detector differ")


@check
def detector_noise_free():
    rng = np.random.default_rng(10)
    bits = rng.integers(0, 2, 3000)
    output = viterbi.detect(16 * ideal_levels(bits))
    expect(np.array_equal(output[200:], bits[200 - 31: 3000 - 31]), "ideal levels not detected")


@check
def detector_alternating_runs():
    # the levels of an alternating run are zero on the recorded path and on its
    # inverse
    rng = np.random.default_rng(12)
    for length in list(range(30, 35)) + list(range(40, 91, 5)):
        alternating = (np.arange(length) + rng.integers(0, 2)) % 2
        bits = np.concatenate([rng.integers(0, 2, 150), alternating, rng.integers(0, 2, 150)])
        output = viterbi.detect(16 * ideal_levels(bits))
        expect(np.array_equal(output[100:], bits[100 - 31: len(bits) - 31]), f"alternating run of {length} bits")


# pilot

def pilot_reference(samples, increments):
    sums = np.asarray(samples, dtype=np.int64).reshape(256, 16).sum(axis=1)
    table = np.arange(64)
    cosine = np.rint(127 * np.cos(2 * np.pi * table / 64)).astype(np.int64)
    sine = np.rint(127 * np.sin(2 * np.pi * table / 64)).astype(np.int64)
    amplitudes = []
    for increment in increments:
        index = ((np.arange(256, dtype=np.int64) * increment) % 65536) // 1024
        real = abs(int(np.dot(sums, cosine[index])))
        imaginary = abs(int(np.dot(sums, sine[index])))
        amplitudes.append(max(real, imaginary) + min(real, imaginary) // 2)
    difference = min(32767, max(-32768, (amplitudes[0] - amplitudes[1]) // 256))
    total = min(65535, (amplitudes[0] + amplitudes[1]) // 256)
    return difference & 0xFFFF, total


@check
def pilot_arithmetic():
    for q in range(64):
        for value in (127 * np.cos(2 * np.pi * q / 64), 127 * np.sin(2 * np.pi * q / 64)):
            expect(abs(abs(value - np.floor(value)) - 0.5) > 1e-6, "table entry on a rounding tie")
    rng = np.random.default_rng(11)
    for trial in range(30):
        increments = tuple(int(value) for value in rng.integers(0, 65536, 2))
        if trial < 10:
            samples = rng.integers(-32, 32, 4096)
        else:
            samples = rng.choice([-32, 31], 4096) if trial % 2 else np.full(4096, -32 if trial % 4 else 31)
        expect(pilot.window_result(samples, *increments) == pilot_reference(samples, increments), f"window {trial}")


@check
def servo_frame_layout():
    word = pilot.frame_word((True, 0x8001, 0x1234), (False, 0x7FFE, 0xFEDC))
    bits = pilot.frame_bits(word)
    expect(len(bits) == 68 and bits[:4] == [0, 0, 0, 1], "flags")
    fields = [int("".join(map(str, bits[4 + 16 * k: 20 + 16 * k])), 2) for k in range(4)]
    expect(fields == [0x8001, 0x1234, 0x7FFE, 0xFEDC], "field order")


@check
def block_format():
    blocks = [None] * 64
    blocks[3] = (0x5A, list(range(32)))
    output = half_bytes(1, blocks)
    expect(len(output) == 64 * 34, "half length")
    expect(output[0] == (0xC0, 1) and all(pair == (0, 0) for pair in output[1:34]), "missing block")
    present = output[3 * 34: 4 * 34]
    expect(present[0] == (0x43, 1) and present[1] == (0x5A, 0), "present block header")
    expect([byte for byte, _ in present[2:]] == list(range(32)), "present block payload")


# end to end

def pilot_expectations(inputs, running):
    frames = []
    length = len(inputs[0].samples)
    markers = np.flatnonzero(inputs[0].markers)
    starts = [0] + list(markers)
    ends = starts[1:] + [length]
    for start, end in zip(starts, ends):
        for first in range(start, end - 4095, 4096):
            last = first + 4095
            results = []
            for head in range(2):
                window = slice(first, last + 1)
                valid = bool(np.all(inputs[head].gates[window]) and np.all(running[head][window]))
                results.append((valid,) + pilot_reference(inputs[head].samples[window], BENCH_CHANNEL.pilot_increment))
            frames.append((last, pilot.frame_word(results[0], results[1])))
    return frames


def running_masks(length, control):
    masks = []
    for head in range(2):
        state = {"enable": False, "soft_reset": False}
        mask = np.zeros(length, dtype=bool)
        changes = sorted((index, setting, value) for index, who, setting, value in control if who == head)
        pointer = 0
        for index in range(length):
            while pointer < len(changes) and changes[pointer][0] <= index:
                state[changes[pointer][1]] = bool(changes[pointer][2])
                pointer += 1
            mask[index] = state["enable"] and not state["soft_reset"]
        masks.append(mask)
    return masks


def scenario(tracks_a, tracks_b, expected_order, control=None, ready_low=None, gaps=None, seed=1):
    recorded = record_heads(tracks_a, tracks_b, gaps=gaps)
    rng = np.random.default_rng(seed)
    inputs = [to_samples(head, BENCH_CHANNEL, rng) for head in recorded]
    control = control if control is not None else [(0, 0, "enable", 1), (0, 1, "enable", 1)]
    setup = Setup(coefficients=(BENCH_COEFFICIENTS, BENCH_COEFFICIENTS), control=control, ready_low=ready_low or [])
    result = run(inputs, setup)

    expected = [expected_tracks(head, BENCH_DELAY) for head in recorded]
    got = [(head, blocks) for _, head, blocks in result.sent]
    want = [(head, expected[head][track].half) for head, track in expected_order]
    expect(len(got) == len(want), f"{len(got)} halves sent, {len(want)} expected")
    for number, ((head, blocks), (want_head, want_blocks)) in enumerate(zip(got, want)):
        expect(head == want_head, f"half {number} from head {head}")
        for address in range(64):
            if blocks[address] == want_blocks[address]:
                continue
            if blocks[address] is None or want_blocks[address] is None:
                state = "missing" if blocks[address] is None else "present"
                raise AssertionError(f"half {number} head {head} block {address} is {state}")
            raise AssertionError(f"half {number} head {head} block {address} holds other data")
    expect(result.frames == pilot_expectations(inputs, running_masks(len(inputs[0].samples), control)), "servo frames")
    return result, expected, recorded


def counters(result, head):
    channel = result.channels[head].writer
    return channel.good, channel.bad, channel.violations


def totals(expected, tracks):
    return tuple(sum(getattr(expected[track], name) for track in tracks) for name in ("good", "bad", "violations"))


@check
def end_to_end_clean():
    rng = np.random.default_rng(20)
    tracks_a = [random_track(rng) for _ in range(3)]
    tracks_b = [random_track(rng) for _ in range(3)]
    order = [(head, track) for track in range(3) for head in (0, 1)]
    result, expected, _ = scenario(tracks_a, tracks_b, order, gaps=[0, 500, 0], seed=21)
    for head in range(2):
        expect(counters(result, head) == totals(expected[head], range(3)), f"counters of head {head}")
        expect(all(block is not None for _, h, blocks in result.sent if h == head for block in blocks), "missing block")
    predicted = 16 * 127 * 128 / 256
    amplitudes = BENCH_CHANNEL.pilot_amplitude
    valid = 0
    for _, word in result.frames:
        if (word >> 64) & 3 != 3:
            continue
        valid += 1
        for head in range(2):
            fields = word >> (32 * (1 - head))
            difference = (fields >> 16) & 0xFFFF
            difference -= (difference & 0x8000) << 1
            total = fields & 0xFFFF
            expect(0.85 < total / (predicted * sum(amplitudes)) < 1.25, f"pilot sum {total}")
            expect(0.5 < difference / (predicted * (amplitudes[0] - amplitudes[1])) < 1.5, f"pilot difference {difference}")
    expect(valid >= 12, f"only {valid} valid frames")


@check
def end_to_end_faults():
    rng = np.random.default_rng(30)

    def block(address, **faults):
        return Block(address=address, aux=int(rng.integers(0, 256)), payload=[int(v) for v in rng.integers(0, 256, 32)], **faults)

    faults_a = {3: dict(parity_error=True), 4: dict(address_error=True), 5: dict(violation_word=2),
                6: dict(violation_word=17), 7: dict(no_comma=True), 8: dict(words=20), 14: dict(violation_word=35),
                15: dict(violation_word=10, words=20)}
    blocks_a = [block(address, **faults_a.get(address, {})) for address in range(64) if address not in (12, 13)]
    blocks_a += [block(9), block(10, violation_word=30), block(11, parity_error=True), block(13)]
    blocks_b = [block(address, violation_word=(address % 7) + 1 if address % 9 == 4 else 0) for address in rng.permutation(64)]
    cut = 80 + 360 * 40 + 150
    tracks_a = [Track(blocks=blocks_a), Track(blocks=[block(address) for address in range(64)], cut=cut)]
    tracks_b = [Track(blocks=blocks_b), Track(blocks=[block(address) for address in range(64)], cut=cut)]
    order = [(0, 0), (1, 0), (0, 1), (1, 1)]
    result, expected, _ = scenario(tracks_a, tracks_b, order, seed=31)

    half = expected[0][0].half
    expect([half[address] is None for address in range(16)] == [False] * 3 + [True] * 6 + [False, True, False, True, False, True, True],
           "recorded faults of head A")
    expect(half[9][1] == blocks_a[-4].payload and half[11][1] == blocks_a[11].payload, "repeated blocks")
    expect(sum(block is None for block in expected[0][1].half) == 24, "cut track")
    for head in range(2):
        expect(counters(result, head) == totals(expected[head], range(2)), f"counters of head {head}: "
               f"{counters(result, head)} against {totals(expected[head], range(2))}")


@check
def end_to_end_repeated_payloads():
    rng = np.random.default_rng(40)
    tracks_a = [random_track(rng, payload=0xB5), random_track(rng, payload=0x4A)]
    tracks_b = [random_track(rng, payload=0x4A), random_track(rng, payload=0xB5)]
    for block in tracks_a[0].blocks:
        block.aux = 0xB5
    for block in tracks_b[0].blocks:
        block.aux = 0x4A
    order = [(0, 0), (1, 0), (0, 1), (1, 1)]
    result, expected, _ = scenario(tracks_a, tracks_b, order, seed=41)
    for head in range(2):
        expect(counters(result, head) == (128, 0, 0), f"counters of head {head}")


@check
def end_to_end_control():
    rng = np.random.default_rng(50)
    tracks_a = [random_track(rng) for _ in range(4)]
    tracks_b = [random_track(rng) for _ in range(4)]
    starts = record_heads(tracks_a, tracks_b)[0].track_starts
    control = [(0, 0, "enable", 1), (0, 1, "enable", 1),
               (starts[1] + 5000, 1, "enable", 0), (starts[1] + 12000, 1, "enable", 1),
               (starts[2] + 3000, 0, "soft_reset", 1), (starts[2] + 3100, 0, "soft_reset", 0)]
    order = [(0, 0), (1, 0), (0, 1), (1, 2), (0, 3), (1, 3)]
    result, expected, _ = scenario(tracks_a, tracks_b, order, control=control, seed=51)
    expect(counters(result, 0) == (64, 0, 0), f"head A counters after soft reset {counters(result, 0)}")
    good_b = counters(result, 1)[0]
    expect(good_b == 64 + 13 + 64 + 64, f"head B good blocks {good_b}")
    invalid = [(index, (word >> 64) & 3) for index, word in result.frames if (word >> 64) & 3 != 3]
    expect(any(flags == 1 for _, flags in invalid) and any(flags == 2 for _, flags in invalid), "stopped windows")


@check
def end_to_end_overflow():
    rng = np.random.default_rng(60)
    tracks_a = [random_track(rng) for _ in range(5)]
    tracks_b = [random_track(rng) for _ in range(5)]
    starts = record_heads(tracks_a, tracks_b)[0].track_starts
    cycles = Setup(coefficients=()).afe_period_ns / CORE_PERIOD_NS
    ready_low = [(starts[1] * cycles + 2000, starts[2] * cycles + 12000)]
    order = [(0, 0), (1, 0), (0, 1), (1, 1), (0, 3), (1, 3), (0, 4), (1, 4)]
    result, _, _ = scenario(tracks_a, tracks_b, order, ready_low=ready_low, seed=61)
    expect(result.buffers[0].overflow and result.buffers[1].overflow, "overflow not flagged")


# vectors

@check
def vectors_current():
    for name, text in sorted(all_vectors().items()):
        path = CASES / name
        expect(path.exists(), f"{name} missing, run python3 model/generate.py")
        expect(path.read_text() == text, f"{name} differs from the generator")
    expect(sum(path.stat().st_size for path in CASES.glob("*.hex")) < 1 << 20, "vectors exceed 1 MB")


# planted faults, to see the checks fail

def plant(name):
    if name == "descrambler":
        original = writer.scrambler_bytes
        writer.scrambler_bytes = lambda address, count=32: original(address ^ 1, count)
    elif name == "tie":
        viterbi.PREDECESSORS[:] = [(second, first) for first, second in viterbi.PREDECESSORS]
        viterbi.LEVELS[:] = [(second, first) for first, second in viterbi.LEVELS]
    elif name == "pilot":
        pilot.COSINE[5] += 1
    elif name == "decoder":
        recording.DECODE_FOUR[0b1011] = 1
    else:
        raise SystemExit(f"unknown fault {name}")


def main():
    parser = argparse.ArgumentParser(description="Check the reference model against what was recorded.")
    parser.add_argument("--plant", choices=("descrambler", "tie", "pilot", "decoder"), help="plant a fault first")
    parser.add_argument("names", nargs="*", help="run only these checks")
    arguments = parser.parse_args()
    if arguments.plant:
        plant(arguments.plant)
    selected = [function for function in CHECKS if not arguments.names or function.__name__ in arguments.names]
    if not selected:
        print("no check selected")
        return 1
    passed = 0
    failed = 0
    for function in selected:
        started = time.time()
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {function.__name__}: {error}")
            if not isinstance(error, AssertionError):
                traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {function.__name__} ({time.time() - started:.1f} s)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
