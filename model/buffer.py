FREE = "free"
WRITER = "writer"
STREAMER = "streamer"


class TrackBuffer:

    def __init__(self, head):
        self.head = head
        self.words = [[[0] * 8 for _ in range(64)] for _ in range(2)]
        self.table = [[0] * 64 for _ in range(2)]
        self.reset()

    def reset(self):
        self.owner = [FREE, FREE]
        self.marks = [[False] * 64 for _ in range(2)]
        self.next_half = 0
        self.writer_half = None
        self.overflow = False

    def switch(self):
        # a writer without a half tries the one after the half it last handed over,
        # which is the same half again after an overflow or a release
        handed = self.writer_half
        if handed is not None:
            self.owner[handed] = STREAMER
            self.writer_half = None
            self.next_half = 1 - handed
        target = self.next_half
        if self.owner[target] == FREE:
            self.owner[target] = WRITER
            self.writer_half = target
            self.marks[target] = [False] * 64
        else:
            self.overflow = True
        return handed

    def release_writer(self):
        if self.writer_half is not None:
            self.owner[self.writer_half] = FREE
            self.writer_half = None

    def release_streamer(self, half):
        assert self.owner[half] == STREAMER
        self.owner[half] = FREE

    def free_all(self):
        self.owner = [FREE, FREE]
        self.marks = [[False] * 64 for _ in range(2)]
        self.writer_half = None

    def clear_mark(self, block):
        self.marks[self.writer_half][block] = False

    def write_word(self, block, word, data):
        self.words[self.writer_half][block][word] = data

    def close_block(self, block, aux):
        self.marks[self.writer_half][block] = True
        self.table[self.writer_half][block] = aux

    def snapshot(self, half):
        blocks = []
        for block in range(64):
            if self.marks[half][block]:
                payload = []
                for word in self.words[half][block]:
                    payload += [(word >> (8 * lane)) & 0xFF for lane in range(4)]
                blocks.append((self.table[half][block], payload))
            else:
                blocks.append(None)
        return blocks
