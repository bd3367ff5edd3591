from collections import deque
from dataclasses import dataclass, field

import numpy as np

from buffer import TrackBuffer
from channel import receive
from equalizer import PIPELINE_DEPTH, Equalizer
from framer import Framer
from pilot import PilotDemodulator, frame_word
from recording import Block, Track, build_track, encode_byte, expected_half, find_commas
from streamer import Streamer
from viterbi import Viterbi
from writer import BlockWriter

CORE_PERIOD_NS = 1000.0 / 137.5
FILLER = (0x00, 0xF1, 0x3C)


@dataclass
class HeadInput:
    samples: np.ndarray
    gates: np.ndarray
    markers: np.ndarray


@dataclass
class Recorded:
    bits: np.ndarray
    gates: np.ndarray
    markers: np.ndarray
    track_starts: list
    tracks: list
    recordings: list


def filler_bits(count, disparity):
    pieces = []
    length = 0
    index = 0
    while length < count:
        code, disparity = encode_byte(FILLER[index % len(FILLER)], disparity)
        pieces.append(code)
        length += 10
        index += 1
    bits = np.frombuffer("".join(pieces).encode(), dtype=np.uint8) - ord("0")
    return bits[:count].astype(np.uint8), disparity


def record_heads(tracks_a, tracks_b, lead=120, gaps=None, tail=400):
    # both heads switch on the same sample, so the shorter track of each pair is
    # padded under a high gate, and a tail after the last marker flushes the pipeline
    count = len(tracks_a)
    assert len(tracks_b) == count
    gaps = gaps or [0] * count
    heads = []
    for tracks in (tracks_a, tracks_b):
        disparity = -1
        lead_bits, disparity = filler_bits(lead, disparity)
        heads.append({"bits": [lead_bits], "gates": [np.zeros(lead, np.uint8)], "disparity": disparity, "recordings": []})
    lengths = []
    for index in range(count):
        built = []
        for head, tracks in zip(heads, (tracks_a, tracks_b)):
            recording = build_track(tracks[index], head["disparity"], salt=index)
            head["disparity"] = recording.disparity
            built.append(recording)
        length = max(len(recording.bits) for recording in built)
        lengths.append(length)
        for head, recording in zip(heads, built):
            pad, head["disparity"] = filler_bits(length - len(recording.bits), head["disparity"])
            gap, head["disparity"] = filler_bits(gaps[index], head["disparity"])
            head["bits"] += [recording.bits, pad, gap]
            head["gates"] += [np.ones(length, np.uint8), np.zeros(gaps[index], np.uint8)]
            head["recordings"].append(recording)
    results = []
    for head, tracks in zip(heads, (tracks_a, tracks_b)):
        tail_bits, _ = filler_bits(tail, head["disparity"])
        bits = np.concatenate(head["bits"] + [tail_bits])
        gates = np.concatenate(head["gates"] + [np.ones(tail, np.uint8)])
        markers = np.zeros(len(bits), np.uint8)
        starts = []
        position = lead
        for index in range(count):
            starts.append(position)
            position += lengths[index] + gaps[index]
        starts.append(position)
        markers[starts] = 1
        intended = []
        for start, recording in zip(starts, head["recordings"]):
            intended += [start + comma for comma in recording.commas]
        found = find_commas(bits)
        if found != intended:
            raise ValueError("stray comma in the recorded stream")
        results.append(Recorded(bits, gates, markers, starts, list(tracks), head["recordings"]))
    return results


def expected_tracks(recorded, loss_bits):
    return [expected_half(track, recording, loss_bits) for track, recording in zip(recorded.tracks, recorded.recordings)]


class ReadChannel:
    def __init__(self, head, coefficients, buffer, increments):
        self.head = head
        self.equalizer = Equalizer(coefficients)
        self.pipeline = deque()
        self.detector = Viterbi()
        self.framer = Framer()
        self.writer = BlockWriter(buffer)
        self.pilot = PilotDemodulator(*increments)
        self.enable = False
        self.soft_reset = False
        self.events = []

    @property
    def running(self):
        return self.enable and not self.soft_reset

    def set(self, setting, value):
        was_running = self.running
        setattr(self, setting, bool(value))
        if self.soft_reset:
            self.writer.stop()
            self.equalizer.clear()
            self.pipeline.clear()
            self.detector.clear()
            self.framer.clear()
            self.writer.clear()
        elif was_running and not self.running:
            # a stop clears the stages in the first cycle after running falls, so
            # samples, gates and markers held in them never act after the enable
            self.writer.stop()
            self.equalizer.clear()
            self.pipeline.clear()
            self.detector.clear()
            self.framer.clear()

    def step(self, index, sample, gate, marker):
        result = self.pilot.step(sample, gate, marker, self.running)
        if not self.running:
            return result, None
        self.pipeline.append((self.equalizer.step(sample), gate, marker))
        if len(self.pipeline) <= PIPELINE_DEPTH:
            return result, None
        level, gate, marker = self.pipeline.popleft()
        bit, gate, marker = self.detector.step(level, gate, marker)
        event = self.framer.step(bit, gate, marker)
        if event is None:
            return result, None
        self.events.append((index, event))
        return result, self.writer.event(event)


@dataclass
class Run:
    sent: list
    frames: list
    channels: list
    buffers: list
    streamer: Streamer


@dataclass
class Setup:
    coefficients: tuple
    increments: tuple = (1536, 2560)
    control: list = field(default_factory=list)
    ready_low: list = field(default_factory=list)
    afe_period_ns: float = 12.5


def run(inputs, setup):
    # control entries are (sample, head, setting, value)
    buffers = [TrackBuffer(head) for head in range(2)]
    channels = [ReadChannel(head, setup.coefficients[head], buffers[head], setup.increments) for head in range(2)]
    streamer = Streamer(buffers, setup.ready_low)
    cycles_per_sample = setup.afe_period_ns / CORE_PERIOD_NS
    control = sorted(setup.control, key=lambda entry: entry[0])
    frames = []
    length = len(inputs[0].samples)
    assert len(inputs[1].samples) == length
    columns = [(head.samples.tolist(), head.gates.tolist(), head.markers.tolist()) for head in inputs]
    pointer = 0
    for index in range(length):
        while pointer < len(control) and control[pointer][0] <= index:
            _, head, setting, value = control[pointer]
            channels[head].set(setting, value)
            pointer += 1
        time = index * cycles_per_sample
        streamer.advance(time)
        results = []
        for head in range(2):
            samples, gates, markers = columns[head]
            result, handed = channels[head].step(index, samples[index], gates[index], markers[index])
            results.append(result)
            if handed is not None:
                streamer.hand_over(time, head, handed)
        if results[0] is not None or results[1] is not None:
            assert results[0] is not None and results[1] is not None
            frames.append((index, frame_word(results[0], results[1])))
    return Run(sent=streamer.sent, frames=frames, channels=channels, buffers=buffers, streamer=streamer)


def to_samples(recorded, channel, rng, noise=None):
    return HeadInput(receive(channel, recorded.bits, rng, noise=noise), recorded.gates, recorded.markers)


def random_track(rng, payload=None, blocks=64):
    chosen = []
    for address in range(blocks):
        data = [int(value) for value in rng.integers(0, 256, 32)] if payload is None else [payload] * 32
        chosen.append(Block(address=address, aux=int(rng.integers(0, 256)), payload=data))
    return Track(blocks=chosen)
