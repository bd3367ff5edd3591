from framer import BYTE, MARKER, SYNC
from recording import scrambler_bytes

IDLE = "idle"
HEADER = "header"
PAYLOAD = "payload"


class BlockWriter:
    def __init__(self, buffer):
        self.buffer = buffer
        self.clear()

    def clear(self):
        self.state = IDLE
        self.header = []
        self.count = 0
        self.word = 0
        self.violated = False
        self.good = 0
        self.bad = 0
        self.violations = 0

    def stop(self):
        self.state = IDLE
        self.buffer.release_writer()

    def event(self, event):
        kind = event[0]
        if kind == MARKER:
            self.state = IDLE
            return self.buffer.switch()

        if kind == SYNC:
            self.state = HEADER
            self.header = []
            self.violated = False
            return None

        assert kind == BYTE
        _, value, violation = event
        if violation:
            self.violations = (self.violations + 1) & 0xFFFF
        if self.state == HEADER:
            self._header_byte(value, violation)
        elif self.state == PAYLOAD:
            self._payload_byte(value, violation)
        return None

    def _header_byte(self, value, violation):
        self.header.append(value)
        self.violated |= violation
        if len(self.header) < 3:
            return
        address, aux, parity = self.header
        if address >= 64 or parity != address ^ aux or self.violated:
            self.bad = (self.bad + 1) & 0xFFFF
            self.state = IDLE
            return
        if self.buffer.writer_half is None:
            self.state = IDLE
            return
        self.address = address
        self.aux = aux
        self.key = scrambler_bytes(address)
        self.buffer.clear_mark(address)
        self.state = PAYLOAD
        self.count = 0
        self.word = 0

    def _payload_byte(self, value, violation):
        if violation and not self.violated:
            self.bad = (self.bad + 1) & 0xFFFF
        self.violated |= violation
        lane = self.count & 3
        self.word |= (value ^ self.key[self.count]) << (8 * lane)
        if lane == 3:
            self.buffer.write_word(self.address, self.count >> 2, self.word)
            self.word = 0
        self.count += 1
        if self.count < 32:
            return
        self.state = IDLE
        if not self.violated:
            self.buffer.close_block(self.address, self.aux)
            self.good = (self.good + 1) & 0xFFFF
