from recording import COMMA_WORDS, DECODE_FOUR, DECODE_SIX, build_decode_tables, decode_word

MARKER = "marker"
SYNC = "sync"
BYTE = "byte"

# readings that the specification leaves open: the model takes the first of
# each, and the generator runs the others to show that no vector depends on them
RULE_CHOICES = {
    "gate_low": ("drop", "decode"),
    "comma_gate": ("newest", "all"),
    "marker_window": ("keep", "clear"),
    "k28_row": (False, True),
    "any_seven": (False, True),
    "aligned_comma_gate_low": ("byte", "sync"),
    "initial_window": (0x000, 0x3FF),
}
DEFAULT_RULES = {name: choices[0] for name, choices in RULE_CHOICES.items()}


class Framer:
    def __init__(self, **rules):
        self.rules = dict(DEFAULT_RULES)
        self.rules.update(rules)
        if self.rules["k28_row"]:
            self.tables = build_decode_tables(include_k28=True)
        else:
            self.tables = (DECODE_SIX, DECODE_FOUR)
        self.clear()

    def clear(self):
        self.window = self.rules["initial_window"]
        self.gates = 0
        self.aligned = False
        self.count = 0

    def step(self, bit, gate, marker):
        self.window = ((self.window << 1) | int(bit)) & 0x3FF
        self.gates = ((self.gates << 1) | int(gate)) & 0x3FF

        if marker:
            self.aligned = False
            self.count = 0
            if self.rules["marker_window"] == "clear":
                self.window = int(bit)
                self.gates = int(gate)
            return (MARKER,)

        comma = self.window in COMMA_WORDS
        if self.rules["comma_gate"] == "newest":
            gate_high = bool(gate)
        else:
            gate_high = self.gates == 0x3FF
        if comma and gate_high:
            self.aligned = True
            self.count = 0
            return (SYNC,)

        if not gate and self.rules["gate_low"] == "drop":
            self.aligned = False
        if not self.aligned:
            return None
        self.count += 1
        if self.count < 10:
            return None
        self.count = 0
        if comma and self.rules["aligned_comma_gate_low"] == "sync":
            return (SYNC,)
        value, violation = decode_word(self.window, self.tables, self.rules["any_seven"])
        return (BYTE, value, violation)


def frame(bits, gates, markers, **rules):
    framer = Framer(**rules)
    events = []
    for index, (bit, gate, marker) in enumerate(zip(bits, gates, markers)):
        event = framer.step(bit, gate, marker)
        if event is not None:
            events.append((index, event))
    return events
