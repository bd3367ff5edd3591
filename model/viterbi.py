from collections import deque

import numpy as np

DEPTH = 32
STATES = 8


def level(state, bit):
    symbols = [2 * bit - 1, 2 * ((state >> 2) & 1) - 1, 2 * ((state >> 1) & 1) - 1, 2 * (state & 1) - 1]
    return symbols[0] + symbols[1] - symbols[2] - symbols[3]


# both predecessors of each state, the one with b[n-3] = 0 first
PREDECESSORS = [(((state & 3) << 1), ((state & 3) << 1) | 1) for state in range(STATES)]
NEW_BIT = [state >> 2 for state in range(STATES)]
LEVELS = [(level(first, NEW_BIT[state]), level(second, NEW_BIT[state])) for state, (first, second) in enumerate(PREDECESSORS)]


def best_state(metrics):
    # the state with the least path metric, the lowest one on a tie
    return min(range(STATES), key=lambda state: metrics[state])


class Viterbi:
    def __init__(self, depth=DEPTH, metrics=None, survivor_fill=0):
        self.depth = depth
        self.mask = (1 << depth) - 1
        self.initial_metrics = list(metrics) if metrics is not None else [0] * STATES
        self.survivor_fill = survivor_fill
        self.clear()

    def clear(self):
        self.metrics = list(self.initial_metrics)
        self.survivors = [self.mask if self.survivor_fill else 0] * STATES
        self.tags = deque([(0, 0)] * (self.depth - 1))

    def step(self, sample, gate=0, marker=0):
        # returns the bit, gate and marker of the sample depth - 1 back, the
        # bit from the survivor of the state with the least path metric after
        # the step, the lowest state on a tie
        sample = int(sample)
        metrics = self.metrics
        survivors = self.survivors
        new_metrics = [0] * STATES
        new_survivors = [0] * STATES
        for state in range(STATES):
            first, second = PREDECESSORS[state]
            level_first, level_second = LEVELS[state]
            cost_first = metrics[first] + 8 * level_first * level_first - level_first * sample
            cost_second = metrics[second] + 8 * level_second * level_second - level_second * sample
            if cost_second < cost_first:
                new_metrics[state] = cost_second
                origin = second
            else:
                new_metrics[state] = cost_first
                origin = first
            new_survivors[state] = ((survivors[origin] << 1) | NEW_BIT[state]) & self.mask
        self.metrics = new_metrics
        self.survivors = new_survivors
        self.tags.append((gate, marker))
        out_gate, out_marker = self.tags.popleft()
        return (new_survivors[best_state(new_metrics)] >> (self.depth - 1)) & 1, out_gate, out_marker


def detect(samples, **options):
    detector = Viterbi(**options)
    return np.array([detector.step(sample)[0] for sample in samples], dtype=np.uint8)


def detect_batch(samples):
    # For each sample, the survivor of the state with the least path metric
    # (the lowest one on a tie), whose bit d - 1 is the output of a detector
    # with d-bit survivors, and the bits in which the survivors of the eight
    # states do not all agree. Shifting the metrics by their minimum keeps
    # every comparison exact.
    samples = np.asarray(samples, dtype=np.int64)
    rows, length = samples.shape
    first = np.array([pair[0] for pair in PREDECESSORS])
    second = np.array([pair[1] for pair in PREDECESSORS])
    level_first = np.array([pair[0] for pair in LEVELS], dtype=np.int64)
    level_second = np.array([pair[1] for pair in LEVELS], dtype=np.int64)
    new_bit = np.array(NEW_BIT, dtype=np.uint64)
    metrics = np.zeros((rows, STATES), dtype=np.int64)
    survivors = np.zeros((rows, STATES), dtype=np.uint64)
    best = np.zeros((rows, length), dtype=np.uint64)
    unmerged = np.zeros((rows, length), dtype=np.uint64)
    one = np.uint64(1)
    every_row = np.arange(rows)
    for index in range(length):
        y = samples[:, index: index + 1]
        cost_first = metrics[:, first] + 8 * level_first * level_first - level_first * y
        cost_second = metrics[:, second] + 8 * level_second * level_second - level_second * y
        take_second = cost_second < cost_first
        metrics = np.where(take_second, cost_second, cost_first)
        metrics -= metrics.min(axis=1, keepdims=True)
        survivors = np.where(take_second, survivors[:, second], survivors[:, first])
        survivors = (survivors << one) | new_bit
        # argmin takes the first of equal minima, the lowest state
        best[:, index] = survivors[every_row, np.argmin(metrics, axis=1)]
        unmerged[:, index] = np.bitwise_or.reduce(survivors ^ survivors[:, :1], axis=1)
    return best, unmerged
