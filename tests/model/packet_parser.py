# Output packet parser

SECTION = 1
BLOCK_STATUS = 2
REQUESTED_STATUS = 3


def split_packets(beats):
    """Group output beats into packets and check the beat rules on the way."""
    packets = []
    current = None
    for index, beat in enumerate(beats):
        assert 0 <= beat.valid_bytes <= 8, f"beat {index}: {beat.valid_bytes} bytes"
        assert (beat.valid_bytes == 0) == (current is None), f"beat {index}: out_bytes 0 only on a header beat"

        # Read a header beat
        if current is None:
            assert not beat.last, f"beat {index}: header beat marked last"
            assert beat.data >> 24 == 0, f"beat {index}: header bits 63:24 set"
            kind = beat.data & 0xFF
            assert kind in (SECTION, BLOCK_STATUS, REQUESTED_STATUS), f"beat {index}: kind {kind}"
            current = {"kind": kind, "block": beat.data >> 8 & 0xFFFF, "payload": []}
            continue

        assert beat.data >> 8 * beat.valid_bytes == 0, f"beat {index}: bytes above out_bytes"
        current["payload"].append(beat)
        if beat.last:
            packets.append(finish(current))
            current = None
        else:
            assert beat.valid_bytes == 8, f"beat {index}: short beat before the last"

    assert current is None, "stream ends inside a packet"
    return packets


def finish(packet):
    payload = packet.pop("payload")
    if packet["kind"] == SECTION:
        packet["section"] = b"".join(
            beat.data.to_bytes(beat.valid_bytes, "little") for beat in payload
        )
        return packet

    assert len(payload) == 1 and payload[0].valid_bytes == 8, "status packets have two beats"
    word = payload[0].data
    if packet["kind"] == BLOCK_STATUS:
        assert word >> 48 == 0, "status bits 63:48 set"
        packet.update(
            length=word & 0xFFFF,
            sequences=word >> 16 & 0xFFFF,
            ll_log=word >> 32 & 0xF,
            of_log=word >> 36 & 0xF,
            ml_log=word >> 40 & 0xF,
            error=word >> 44 & 0xF,
        )
    else:
        assert word >> 29 == 0, "requested status bits 63:29 set"
        packet.update(
            ll_ceiling=word & 0xF,
            ml_ceiling=word >> 4 & 0xF,
            of_ceiling=word >> 8 & 0xF,
            window=word >> 12 & 0x1FFFF,
        )
    return packet
