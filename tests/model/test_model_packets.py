# Input checks and output packets

import random

import pytest

from model.fse_model import EncoderModel, config_beat, end_beat, mark_block_starts, sequence_beat, status_beat
from packet_parser import BLOCK_STATUS, REQUESTED_STATUS, SECTION, split_packets


def run(beats, mark=True):
    if mark:
        beats = mark_block_starts(beats)
    return split_packets(EncoderModel().run(beats))


def seq(literal_length, match_length, offset_value, end=False):
    return sequence_beat(literal_length, match_length, offset_value, end)


def kinds(packets):
    return [(p["kind"], p["block"]) for p in packets]


def distinct_block(count, offset_value=100, end=True):
    """Sequences with many literal codes, so that the LL accuracy log follows the ceiling."""
    beats = [seq(i % 16, 3, offset_value) for i in range(count)]
    if end:
        beats[-1] = seq((count - 1) % 16, 3, offset_value, end=True)
    return beats


# Input checks

CLEAN_BLOCK = [seq(3, 4, 10), seq(0, 5, 20, end=True)]

ERROR_CASES = {
    "literal length 4097": ([seq(4097, 3, 10, end=True)], 1),
    "literal length at field maximum": ([seq(0x1FFFF, 3, 10, end=True)], 1),
    "match length 2": ([seq(0, 2, 10, end=True)], 2),
    "match length 0": ([seq(0, 0, 10, end=True)], 2),
    "match length 4097": ([seq(0, 4097, 10, end=True)], 2),
    "offset value 0": ([seq(0, 3, 0, end=True)], 3),
    "offset value above window": ([seq(0, 3, 65540, end=True)], 3),
    "offset value at field maximum": ([seq(0, 3, 0x3FFFFF, end=True)], 3),
    "offset value above lowered window": ([config_beat(window=1000), seq(0, 3, 1004, end=True)], 3),
    "offset value above window of 1": ([config_beat(window=1), seq(0, 3, 5, end=True)], 3),
    "1025 sequences": ([seq(0, 3, 4)] * 1024 + [seq(0, 3, 4, end=True)], 4),
    "1025 sequences closed by end of block": ([seq(0, 3, 4)] * 1025 + [end_beat()], 4),
    "block of 4097 bytes": ([seq(2000, 48, 10), seq(2000, 49, 10, end=True)], 5),
    "literal length 4096 with match 3": ([seq(4096, 3, 10, end=True)], 5),
    "lowest of three codes": ([seq(4097, 2, 0, end=True)], 1),
    "match and offset codes": ([seq(0, 4097, 65540, end=True)], 2),
    "offset and size codes": ([seq(4000, 100, 0, end=True)], 3),
    "count and size codes": ([seq(1, 3, 4)] * 1024 + [seq(0, 3, 4, end=True)], 4),
    "first failing beat": ([seq(0, 2, 10), seq(5000, 3, 10), seq(0, 3, 0, end=True)], 2),
    "error then legal beats": ([seq(0, 3, 0), seq(0, 3, 10), seq(1, 3, 10), end_beat()], 3),
    "error on the last beat": ([seq(0, 3, 10), seq(1, 4, 20), seq(0, 3, 70000, end=True)], 3),
}


# Block-start flags as given, not marked
START_CASES = {
    "tail of a cut block": ([seq(0, 3, 10), seq(1, 4, 20, end=True)], 6),
    "end of block packet without start": ([end_beat()], 6),
    "start set on a later beat": ([sequence_beat(0, 3, 10, start=True), sequence_beat(1, 4, 20, end=True, start=True)], 6),
    "end of block packet with start inside a block": ([sequence_beat(0, 3, 10, start=True), end_beat(start=True)], 6),
    "range error below start error": ([seq(4097, 3, 10, end=True)], 1),
    "size error below start error": ([sequence_beat(2000, 48, 10, start=True), sequence_beat(2000, 49, 10, end=True, start=True)], 5),
}


@pytest.mark.parametrize("name", list(ERROR_CASES) + list(START_CASES))
def test_rejected_input(name):
    if name in START_CASES:
        beats, code = START_CASES[name]
        packets = run(beats + [config_beat()] + mark_block_starts(CLEAN_BLOCK), mark=False)
    else:
        beats, code = ERROR_CASES[name]
        packets = run(beats + [config_beat()] + CLEAN_BLOCK)

    # Expect the status alone, then a clean block
    assert kinds(packets) == [(BLOCK_STATUS, 0), (SECTION, 1), (BLOCK_STATUS, 1)]
    status = packets[0]
    assert status["error"] == code
    assert (status["length"], status["sequences"]) == (0, 0)
    assert (status["ll_log"], status["of_log"], status["ml_log"]) == (0, 0, 0)
    assert packets[2]["error"] == 0


LEGAL_CASES = {
    "longest literal run": [seq(4093, 3, 10, end=True)],
    "longest match": [seq(0, 4096, 10, end=True)],
    "largest offset": [seq(0, 3, 65539, end=True)],
    "repeat codes": [seq(0, 3, 1), seq(1, 3, 2), seq(0, 3, 3, end=True)],
    "largest offset in lowered window": [config_beat(window=1000), seq(0, 3, 1003, end=True)],
    "window of 1": [config_beat(window=1), seq(0, 3, 4), seq(0, 3, 3, end=True)],
    "1024 sequences of 4096 bytes": [seq(1, 3, 4)] * 1023 + [seq(1, 3, 4, end=True)],
}


@pytest.mark.parametrize("name", LEGAL_CASES)
def test_accepted_input(name):
    beats = LEGAL_CASES[name]
    sequence_count = sum(1 for beat in beats if beat >> 62 == 0)
    packets = run(beats)
    assert kinds(packets) == [(SECTION, 0), (BLOCK_STATUS, 0)]
    assert packets[1]["error"] == 0
    assert packets[1]["sequences"] == sequence_count


# Packet layout


def test_empty_block():
    packets = run([end_beat()])
    assert kinds(packets) == [(SECTION, 0), (BLOCK_STATUS, 0)]
    assert packets[0]["section"] == bytes([0])
    assert packets[1]["length"] == 1
    assert packets[1]["sequences"] == 0
    assert packets[1]["error"] == 0
    assert (packets[1]["ll_log"], packets[1]["of_log"], packets[1]["ml_log"]) == (0, 0, 0)

    beats = EncoderModel().run([end_beat(start=True)])
    assert [(b.data, b.valid_bytes, b.last) for b in beats] == [
        (0x000001, 0, False),
        (0x00, 1, True),
        (0x000002, 0, False),
        (0x0000_0000_0001, 8, True),
    ]


def test_section_beats_cover_every_length_remainder():
    rng = random.Random(11)
    seen = set()
    while len(seen) < 8:
        count = rng.randint(2, 60)
        beats = [seq(rng.randint(0, 20), rng.randint(3, 40), rng.randint(4, 5000)) for _ in range(count)]
        beats = mark_block_starts(beats + [end_beat()])
        model = EncoderModel()
        output = model.run(beats)
        data = model.blocks[0].section.data
        seen.add(len(data) % 8)

        # Check the beat count and the last beat size
        section_beats = output[1:-2]
        assert len(section_beats) == (len(data) + 7) // 8
        assert section_beats[-1].valid_bytes == (len(data) - 1) % 8 + 1
        assert run(beats)[0]["section"] == data


def test_status_fields():
    beats = distinct_block(200)
    packets = run([config_beat(6, 9, 7)] + beats)
    status = packets[1]
    assert status["sequences"] == 200
    assert status["length"] == len(packets[0]["section"])
    assert status["ll_log"] == 6
    assert status["of_log"] == 0
    assert status["ml_log"] == 0


def test_block_closed_by_end_packet():
    packets = run([seq(1, 3, 10), seq(2, 3, 10), end_beat(), seq(0, 3, 10, end=True), end_beat()])
    assert kinds(packets) == [
        (SECTION, 0), (BLOCK_STATUS, 0), (SECTION, 1), (BLOCK_STATUS, 1), (SECTION, 2), (BLOCK_STATUS, 2)
    ]
    assert [packets[i]["sequences"] for i in (1, 3, 5)] == [2, 1, 0]


def test_block_number_wraps():
    packets = run([end_beat()] * 65537 + [status_beat()])
    assert kinds(packets[-3:-1]) == [(SECTION, 0), (BLOCK_STATUS, 0)]
    assert packets[-1]["kind"] == REQUESTED_STATUS
    assert packets[-1]["block"] == 1


def test_ignored_bits():
    plain = [seq(3, 4, 10), seq(0, 5, 20), end_beat(), status_beat(), config_beat(6, 7, 5, 3000)]
    plain += [status_beat()]
    noisy = [
        sequence_beat(3, 4, 10, reserved=0xF),
        sequence_beat(0, 5, 20, reserved=0xA),
        end_beat((1 << 62) - 1),
        status_beat(0x2AAA_AAAA_AAAA_AAAA),
        config_beat(6, 7, 5, 3000, reserved=(1 << 33) - 1),
        status_beat(0x1555_5555_5555_5555),
    ]
    expected = EncoderModel().run(mark_block_starts(plain))
    assert EncoderModel().run(mark_block_starts(noisy)) == expected
    assert all(beat.valid_bytes == 0 or beat.data >> 8 * beat.valid_bytes == 0 for beat in expected)


# Configuration


def test_configuration_mid_block_applies_to_next_block():
    opened = distinct_block(100, end=False)
    packets = run(opened + [config_beat(5, 5, 5, 200), seq(0, 3, 1000, end=True)] + distinct_block(101))

    assert kinds(packets) == [(SECTION, 0), (BLOCK_STATUS, 0), (SECTION, 1), (BLOCK_STATUS, 1)]
    assert packets[1]["error"] == 0
    assert packets[1]["ll_log"] == 7
    assert packets[3]["ll_log"] == 5

    # Expect the lowered window only in the next block
    packets = run([config_beat(window=200), seq(0, 3, 1000, end=True)])
    assert packets[0]["error"] == 3


def test_configuration_between_blocks():
    packets = run(distinct_block(100) + [config_beat(6, 9, 8)] + distinct_block(100))
    assert packets[1]["ll_log"] == 7
    assert packets[3]["ll_log"] == 6


@pytest.mark.parametrize(
    "fields, applied",
    [
        ((9, 9, 8, 65536), (9, 9, 8, 65536)),
        ((0, 0, 0, 0), (5, 5, 5, 65536)),
        ((4, 4, 4, 65537), (5, 5, 5, 65536)),
        ((10, 10, 9, 0x1FFFF), (9, 9, 8, 65536)),
        ((15, 15, 15, 1), (9, 9, 8, 1)),
        ((7, 6, 5, 65535), (7, 6, 5, 65535)),
    ],
)
def test_configuration_clamping(fields, applied):
    packets = run([config_beat(*fields), status_beat()])
    request = packets[0]
    assert request["kind"] == REQUESTED_STATUS
    assert (request["ll_ceiling"], request["ml_ceiling"], request["of_ceiling"], request["window"]) == applied


# Status requests


def test_status_before_any_block():
    packets = run([status_beat()])
    assert kinds(packets) == [(REQUESTED_STATUS, 0)]
    assert (packets[0]["ll_ceiling"], packets[0]["ml_ceiling"], packets[0]["of_ceiling"]) == (9, 9, 8)
    assert packets[0]["window"] == 65536


def test_status_mid_block():
    packets = run([seq(1, 3, 10), status_beat(), seq(2, 3, 10, end=True)])
    assert kinds(packets) == [(REQUESTED_STATUS, 0), (SECTION, 0), (BLOCK_STATUS, 0)]


def test_status_between_blocks():
    beats = CLEAN_BLOCK + [status_beat()] + [seq(0, 3, 0, end=True), status_beat()] + CLEAN_BLOCK
    packets = run(beats)
    assert kinds(packets) == [
        (SECTION, 0), (BLOCK_STATUS, 0), (REQUESTED_STATUS, 1),
        (BLOCK_STATUS, 1), (REQUESTED_STATUS, 2),
        (SECTION, 2), (BLOCK_STATUS, 2),
    ]


def test_status_back_to_back():
    beats = [status_beat(), config_beat(5, 6, 7, 1234), status_beat(), status_beat()]
    packets = run(beats)
    assert kinds(packets) == [(REQUESTED_STATUS, 0)] * 3
    assert packets[0]["window"] == 65536
    assert packets[1]["window"] == packets[2]["window"] == 1234
    assert (packets[2]["ll_ceiling"], packets[2]["ml_ceiling"], packets[2]["of_ceiling"]) == (5, 6, 7)
