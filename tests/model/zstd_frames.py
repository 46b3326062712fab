# Zstandard frames around model sections

from model.fse_model import MAX_BLOCK_BYTES, MAX_WINDOW, Sequence, sequence_beat

MAGIC = 0xFD2FB528
RAW_BLOCK = 0
COMPRESSED_BLOCK = 2


def literals_header(size):
    if size < 32:
        return bytes([size << 3])
    if size < 4096:
        return bytes([0b0100 | (size & 0xF) << 4, size >> 4])
    return bytes([0b1100 | (size & 0xF) << 4, size >> 4 & 0xFF, size >> 12])


def block_header(last, block_type, size):
    return (int(last) | block_type << 1 | size << 3).to_bytes(3, "little")


def build_frame(history, literals, section, content_size):
    """Single-segment frame: a raw block of history, then one compressed block.

    The raw block is there because a decoder rejects a compressed block that
    is larger than the frame content, which a short block otherwise is. It
    also gives large offsets something to point at.
    """
    frame = MAGIC.to_bytes(4, "little") + bytes([0xA0]) + content_size.to_bytes(4, "little")
    if history:
        frame += block_header(False, RAW_BLOCK, len(history)) + history
    content = literals_header(len(literals)) + literals + section
    return frame + block_header(True, COMPRESSED_BLOCK, len(content)) + content


def resolve_offset(offset_value, literal_length, repeats):
    """Offset and new repeat history, as the format's repeat-offset rules give."""
    if offset_value > 3:
        offset = offset_value - 3
        return offset, [offset, repeats[0], repeats[1]]

    # Shift the repeat codes by one when there are no literals
    index = offset_value - 1 if literal_length else offset_value
    if index == 0:
        return repeats[0], list(repeats)
    if index == 1:
        return repeats[1], [repeats[1], repeats[0], repeats[2]]
    if index == 2:
        return repeats[2], [repeats[2], repeats[0], repeats[1]]
    offset = repeats[0] - 1
    return offset, [offset, repeats[0], repeats[1]]


class BlockData:
    """Literals and sequences of one block, and the bytes they decode to."""

    def __init__(self, rng, history_size=1024, window=MAX_WINDOW):
        self.rng = rng
        self.window = window
        self.history = rng.randbytes(history_size)
        self.output = bytearray(self.history)
        self.literals = bytearray()
        self.sequences = []
        self.repeats = [1, 4, 8]

    def reach(self, literal_length):
        return len(self.output) + literal_length

    def valid_repeat(self, literal_length, offset_value):
        offset, _ = resolve_offset(offset_value, literal_length, self.repeats)
        return 1 <= offset <= self.reach(literal_length)

    def add(self, literal_length, match_length, offset_value):
        offset, repeats = resolve_offset(offset_value, literal_length, self.repeats)
        if not 1 <= offset <= self.reach(literal_length):
            raise ValueError(f"offset {offset} points outside the data")

        literal = self.rng.randbytes(literal_length)
        self.literals += literal
        self.output += literal
        for _ in range(match_length):
            self.output.append(self.output[-offset])

        self.repeats = repeats
        self.sequences.append(Sequence(literal_length, match_length, offset_value))

    def add_trailing_literals(self, count):
        literal = self.rng.randbytes(count)
        self.literals += literal
        self.output += literal

    def random_offset_value(self, literal_length, repeat_share=0.2):
        if self.rng.random() < repeat_share:
            value = self.rng.randint(1, 3)
            if self.valid_repeat(literal_length, value):
                return value

        # Draw the offset code first so that every code is exercised
        top = min(self.reach(literal_length), self.window) + 3
        code = self.rng.randint(2, top.bit_length() - 1)
        return self.rng.randint(1 << code, min((2 << code) - 1, top))

    def add_random(self, literal_length, match_length, repeat_share=0.2):
        self.add(literal_length, match_length, self.random_offset_value(literal_length, repeat_share))

    def beats(self):
        last = len(self.sequences) - 1
        return [
            sequence_beat(s.literal_length, s.match_length, s.offset_value, end=i == last, start=i == 0)
            for i, s in enumerate(self.sequences)
        ]

    def frame(self, section):
        return build_frame(self.history, bytes(self.literals), section, len(self.output))

    def expected(self):
        return bytes(self.output)


def random_lengths(rng, count, budget=MAX_BLOCK_BYTES, fill=None):
    """Literal and match lengths for count sequences, summing to at most budget."""
    if fill is None:
        fill = rng.uniform(0.2, 1.0)
    spare = (budget - 3 * count) * fill
    weights = [rng.expovariate(1.0) ** 3 for _ in range(count)]
    scale = spare / sum(weights)

    lengths = []
    for weight in weights:
        share = int(weight * scale)
        literal_share = int(share * rng.random())
        lengths.append((literal_share, 3 + share - literal_share))
    return lengths
