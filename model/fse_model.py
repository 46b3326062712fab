# FSE encoder block model

from dataclasses import dataclass, field

from model import codes
from model.bits import BitWriter
from model.tables import FSE_COMPRESSED_MODE, describe_table, plan_table

SEQUENCE = 0
END_OF_BLOCK = 1
CONFIGURATION = 2
STATUS_REQUEST = 3

SECTION_PACKET = 1
BLOCK_STATUS_PACKET = 2
REQUESTED_STATUS_PACKET = 3

ERROR_NONE = 0
ERROR_LITERAL_LENGTH = 1
ERROR_MATCH_LENGTH = 2
ERROR_OFFSET = 3
ERROR_SEQUENCE_COUNT = 4
ERROR_BLOCK_SIZE = 5
ERROR_BLOCK_START = 6

MAX_LENGTH = 4096
MAX_BLOCK_BYTES = 4096
MAX_SEQUENCES = 1024
MAX_WINDOW = 65536
BLOCK_NUMBER_MASK = 0xFFFF

TABLE_NAMES = ("ll", "of", "ml")


@dataclass(frozen=True)
class Sequence:
    literal_length: int
    match_length: int
    offset_value: int

    @property
    def ll_code(self):
        return codes.literal_length_code(self.literal_length)

    @property
    def ml_code(self):
        return codes.match_length_code(self.match_length)

    @property
    def of_code(self):
        return codes.offset_code(self.offset_value)

    def record(self):
        return (
            self.ll_code
            | self.ml_code << 6
            | self.of_code << 12
            | self.literal_length << 17
            | (self.match_length - 3) << 30
            | self.offset_value << 43
        )


@dataclass(frozen=True)
class Configuration:
    ll_ceiling: int = 9
    ml_ceiling: int = 9
    of_ceiling: int = 8
    window: int = MAX_WINDOW

    @classmethod
    def from_fields(cls, ll_ceiling, ml_ceiling, of_ceiling, window):
        if window == 0 or window > MAX_WINDOW:
            window = MAX_WINDOW
        return cls(
            ll_ceiling=min(max(ll_ceiling, 5), 9),
            ml_ceiling=min(max(ml_ceiling, 5), 9),
            of_ceiling=min(max(of_ceiling, 5), 8),
            window=window,
        )

    @classmethod
    def from_beat(cls, beat):
        return cls.from_fields(
            beat & 0xF,
            beat >> 4 & 0xF,
            beat >> 8 & 0xF,
            beat >> 12 & 0x1FFFF,
        )

    def register(self):
        return self.ll_ceiling | self.ml_ceiling << 4 | self.of_ceiling << 8 | self.window << 12


@dataclass(frozen=True)
class OutputBeat:
    data: int
    valid_bytes: int
    last: bool


@dataclass
class Section:
    data: bytes
    tables: dict = None

    def accuracy_logs(self):
        if self.tables is None:
            return {name: 0 for name in TABLE_NAMES}
        return {
            name: plan.accuracy_log if plan.mode == FSE_COMPRESSED_MODE else 0
            for name, plan in self.tables.items()
        }


@dataclass
class ClosedBlock:
    number: int
    configuration: Configuration
    sequences: list
    error: int
    section: Section = None


@dataclass
class Packet:
    kind: int
    block: int
    beats: list


# Input beat builders


START_BIT = 57


def sequence_beat(literal_length, match_length, offset_value, end=False, reserved=0, start=False):
    return (
        SEQUENCE << 62
        | (reserved & 0xF) << 58
        | int(start) << START_BIT
        | int(end) << 56
        | (offset_value & 0x3FFFFF) << 34
        | (match_length & 0x1FFFF) << 17
        | (literal_length & 0x1FFFF)
    )


def end_beat(ignored=0, start=False):
    return END_OF_BLOCK << 62 | (ignored & (1 << 62) - 1 & ~(1 << START_BIT)) | int(start) << START_BIT


def mark_block_starts(beats):
    """Set the block-start flag on each beat that opens a block, and clear it elsewhere."""
    marked = []
    block_open = False
    for beat in beats:
        kind = beat >> 62 & 3
        if kind in (SEQUENCE, END_OF_BLOCK):
            beat = beat & ~(1 << START_BIT) | int(not block_open) << START_BIT
            block_open = kind == SEQUENCE and not beat >> 56 & 1
        marked.append(beat)
    return marked


def config_beat(ll_ceiling=9, ml_ceiling=9, of_ceiling=8, window=MAX_WINDOW, reserved=0):
    return (
        CONFIGURATION << 62
        | (reserved & (1 << 33) - 1) << 29
        | (window & 0x1FFFF) << 12
        | (of_ceiling & 0xF) << 8
        | (ml_ceiling & 0xF) << 4
        | (ll_ceiling & 0xF)
    )


def status_beat(ignored=0):
    return STATUS_REQUEST << 62 | (ignored & (1 << 62) - 1)


# Sequence checks


def sequence_error(sequence, window, accepted, length_total, start_bad=False):
    """Lowest error code of one sequence beat, given the block so far."""
    failures = [ERROR_BLOCK_START] if start_bad else []
    if sequence.literal_length > MAX_LENGTH:
        failures.append(ERROR_LITERAL_LENGTH)
    if sequence.match_length < 3 or sequence.match_length > MAX_LENGTH:
        failures.append(ERROR_MATCH_LENGTH)
    if sequence.offset_value == 0 or sequence.offset_value > window + 3:
        failures.append(ERROR_OFFSET)
    if accepted == MAX_SEQUENCES:
        failures.append(ERROR_SEQUENCE_COUNT)
    if length_total + sequence.literal_length + sequence.match_length > MAX_BLOCK_BYTES:
        failures.append(ERROR_BLOCK_SIZE)
    return min(failures, default=ERROR_NONE)


# Section encoding


def plan_tables(sequences, configuration):
    return {
        "ll": plan_table(
            [s.ll_code for s in sequences], codes.LITERAL_LENGTH_SYMBOLS, configuration.ll_ceiling
        ),
        "of": plan_table(
            [s.of_code for s in sequences], codes.OFFSET_SYMBOLS, configuration.of_ceiling
        ),
        "ml": plan_table(
            [s.ml_code for s in sequences], codes.MATCH_LENGTH_SYMBOLS, configuration.ml_ceiling
        ),
    }


def extra_fields(sequence):
    """Extra bits of one sequence as (value, width) in LL, ML, OF order."""
    return [
        codes.literal_length_extra(sequence.literal_length),
        codes.match_length_extra(sequence.match_length),
        codes.offset_extra(sequence.offset_value),
    ]


def sequence_symbols(sequence):
    return {"ll": sequence.ll_code, "of": sequence.of_code, "ml": sequence.ml_code}


def encode_bitstream(sequences, tables):
    writer = BitWriter()
    compressed = [name for name in TABLE_NAMES if tables[name].mode == FSE_COMPRESSED_MODE]

    # Start each state on the last sequence's symbols
    last = sequences[-1]
    states = {}
    for name in compressed:
        plan = tables[name]
        symbol = sequence_symbols(last)[name]
        states[name] = plan.state_entries[plan.cumulative[symbol]]

    for value, width in extra_fields(last):
        writer.write(value, width)

    # Walk the remaining sequences backward
    for sequence in reversed(sequences[:-1]):
        symbols = sequence_symbols(sequence)
        for name in ("of", "ml", "ll"):
            if name not in states:
                continue
            plan = tables[name]
            transform = plan.transforms[symbols[name]]
            state = states[name]
            emitted = transform.max_bits if state >= transform.threshold else transform.max_bits - 1
            writer.write(state & (1 << emitted) - 1, emitted)
            states[name] = plan.state_entries[((state >> emitted) + transform.delta) % 1024]

        for value, width in extra_fields(sequence):
            writer.write(value, width)

    # Flush the final states and close the stream
    for name in ("ml", "of", "ll"):
        if name in states:
            log = tables[name].accuracy_log
            writer.write(states[name] & (1 << log) - 1, log)

    writer.write(1, 1)
    return writer.to_bytes()


def encode_section(sequences, configuration=Configuration()):
    if not sequences:
        return Section(bytes([0]))

    # Write the header
    count = len(sequences)
    if count < 128:
        header = bytes([count])
    else:
        header = bytes([0x80 + (count >> 8), count & 0xFF])

    tables = plan_tables(sequences, configuration)
    modes = tables["ll"].mode << 6 | tables["of"].mode << 4 | tables["ml"].mode << 2

    # Write the table descriptions
    descriptions = b""
    for name in TABLE_NAMES:
        plan = tables[name]
        if plan.mode == FSE_COMPRESSED_MODE:
            descriptions += describe_table(plan.normalized, plan.accuracy_log)
        else:
            descriptions += bytes([plan.rle_symbol])

    data = header + bytes([modes]) + descriptions + encode_bitstream(sequences, tables)
    return Section(data, tables)


def section_bytes(sequences, configuration=Configuration()):
    return encode_section(list(sequences), configuration).data


# Output packets


def header_beat(kind, block):
    return OutputBeat(kind | block << 8, 0, False)


def section_packet(block, data):
    beats = [header_beat(SECTION_PACKET, block)]
    for start in range(0, len(data), 8):
        chunk = data[start:start + 8]
        beats.append(OutputBeat(int.from_bytes(chunk, "little"), len(chunk), start + 8 >= len(data)))
    return Packet(SECTION_PACKET, block, beats)


def block_status_packet(block, section_length, sequences, logs, error):
    word = (
        section_length
        | sequences << 16
        | logs["ll"] << 32
        | logs["of"] << 36
        | logs["ml"] << 40
        | error << 44
    )
    beats = [header_beat(BLOCK_STATUS_PACKET, block), OutputBeat(word, 8, True)]
    return Packet(BLOCK_STATUS_PACKET, block, beats)


def requested_status_packet(block, configuration):
    beats = [
        header_beat(REQUESTED_STATUS_PACKET, block),
        OutputBeat(configuration.register(), 8, True),
    ]
    return Packet(REQUESTED_STATUS_PACKET, block, beats)


# Stream model


@dataclass
class OpenBlock:
    configuration: Configuration
    sequences: list = field(default_factory=list)
    error: int = ERROR_NONE
    length_total: int = 0


class EncoderModel:
    """Input beats in, output packets out, in the order the block sends them."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.configuration = Configuration()
        self.closed_count = 0
        self.open_block = None
        self.blocks = []
        self.packets = []

    def run(self, beats):
        for beat in beats:
            self.push(beat)
        return self.output_beats()

    def output_beats(self):
        return [beat for packet in self.packets for beat in packet.beats]

    def push(self, beat):
        kind = beat >> 62 & 3
        if kind == SEQUENCE:
            self._accept_sequence(beat)
        elif kind == END_OF_BLOCK:
            start_bad = self._start_bad(beat)
            block = self._opened()
            if block.error == ERROR_NONE and start_bad:
                block.error = ERROR_BLOCK_START
            self._close()
        elif kind == CONFIGURATION:
            self.configuration = Configuration.from_beat(beat)
        else:
            block = self.closed_count & BLOCK_NUMBER_MASK
            self.packets.append(requested_status_packet(block, self.configuration))

    def _opened(self):
        if self.open_block is None:
            self.open_block = OpenBlock(self.configuration)
        return self.open_block

    def _start_bad(self, beat):
        opens = self.open_block is None
        return bool(beat >> START_BIT & 1) != opens

    def _accept_sequence(self, beat):
        start_bad = self._start_bad(beat)
        block = self._opened()
        sequence = Sequence(beat & 0x1FFFF, beat >> 17 & 0x1FFFF, beat >> 34 & 0x3FFFFF)

        # Check the beat unless the block already failed
        if block.error == ERROR_NONE:
            error = sequence_error(
                sequence, block.configuration.window, len(block.sequences), block.length_total, start_bad
            )
            if error == ERROR_NONE:
                block.sequences.append(sequence)
                block.length_total += sequence.literal_length + sequence.match_length
            else:
                block.error = error

        if beat >> 56 & 1:
            self._close()

    def _close(self):
        block = self.open_block
        self.open_block = None
        number = self.closed_count & BLOCK_NUMBER_MASK
        self.closed_count += 1

        # Send only the status of a failed block
        if block.error != ERROR_NONE:
            self.blocks.append(ClosedBlock(number, block.configuration, [], block.error))
            no_logs = {name: 0 for name in TABLE_NAMES}
            self.packets.append(block_status_packet(number, 0, 0, no_logs, block.error))
            return

        section = encode_section(block.sequences, block.configuration)
        self.blocks.append(
            ClosedBlock(number, block.configuration, block.sequences, ERROR_NONE, section)
        )
        self.packets.append(section_packet(number, section.data))
        self.packets.append(
            block_status_packet(
                number,
                len(section.data),
                len(block.sequences),
                section.accuracy_logs(),
                ERROR_NONE,
            )
        )


# Vector text


def format_input(beat):
    return f"{beat:016x}"


def format_output(beat):
    return f"{beat.data:016x} {beat.valid_bytes:x} {int(beat.last)}"
