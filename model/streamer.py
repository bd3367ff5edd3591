BLOCK_BYTES = 34
HALF_BYTES = 64 * BLOCK_BYTES
CYCLES_PER_BYTE = 2
START_CYCLES = 16


def half_bytes(head, blocks):
    output = []
    for address, block in enumerate(blocks):
        if block is None:
            output.append((0x80 | (head << 6) | address, 1))
            output += [(0, 0)] * (BLOCK_BYTES - 1)
        else:
            aux, payload = block
            output.append(((head << 6) | address, 1))
            output.append((aux, 0))
            output += [(byte, 0) for byte in payload]
    return output


class Streamer:
    # times are in core cycles and serve only to free halves, and the restart and
    # the bytes still taken after fmt_ready falls are left out

    def __init__(self, buffers, ready_low=()):
        self.buffers = buffers
        self.ready_low = sorted(ready_low)
        self.pending = []
        self.finish = 0
        self.sent = []

    def hand_over(self, time, head, half):
        blocks = self.buffers[head].snapshot(half)
        start = max(time, self.finish) + START_CYCLES
        moment = start
        for _ in range(HALF_BYTES):
            for first, last in self.ready_low:
                if first <= moment <= last:
                    moment = last + 1
            moment += CYCLES_PER_BYTE
        self.finish = moment
        self.pending.append((moment, head, half))
        self.sent.append((time, head, blocks))

    def advance(self, time):
        while self.pending and self.pending[0][0] <= time:
            _, head, half = self.pending.pop(0)
            self.buffers[head].release_streamer(half)

    def idle(self, time):
        self.advance(time)
        return not self.pending

    def bytes(self):
        output = []
        for _, head, blocks in self.sent:
            output += half_bytes(head, blocks)
        return output
