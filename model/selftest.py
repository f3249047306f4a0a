"""Hand-worked frames and register accesses against the model.

Run as python3 -m model.selftest from the project's root.
"""

import unittest

from .hte_model import (BAD_KEEP, FIRST, IPV4, IPV4_GOOD, RUNT, TAGGED,
                        TA_MISMATCH, TRANSLATED, Beat, Context, Engine,
                        InputFrame, expected_outputs, ones_sum, parse)

# the usual textbook IPv4 header, checksum b861
IPV4_HEADER = bytes.fromhex("4500007300004000" "4011b861c0a80001" "c0a800c7")

A1 = bytes.fromhex("020000000001")
A2 = bytes.fromhex("020000000002")
A3 = bytes.fromhex("020000000003")
A4 = bytes.fromhex("020000000004")
A5 = bytes.fromhex("020000000005")
A6 = bytes.fromhex("020000000006")
SNAP_IPV4 = bytes.fromhex("aaaa030000000800")


def frame_of(data, station=5, flags=0x11):
    beats = []
    for offset in range(0, max(len(data), 1), 16):
        chunk = data[offset:offset + 16]
        beats.append(Beat(chunk.ljust(16, b"\0"), (1 << len(chunk)) - 1))
    return InputFrame(beats, station, flags)


class Checksums(unittest.TestCase):

    def test_textbook_header(self):
        self.assertEqual(ones_sum(IPV4_HEADER), 0xFFFF)

    def test_odd_tail(self):
        # 0x0102 + 0x0300
        self.assertEqual(ones_sum(bytes([1, 2, 3])), 0x0402)

    def test_end_around_carry(self):
        # 0xffff + 0x0002 = 0x10001, folded to 0x0002
        self.assertEqual(ones_sum(bytes([0xFF, 0xFF, 0x00, 0x02])), 0x0002)


class Translation(unittest.TestCase):

    def test_from_ds_ipv4(self):
        # data, FromDS: DA = A1, SA = A3, header 24 + 8 bytes
        header = bytes([0x08, 0x02, 0, 0]) + A1 + A2 + A3 + bytes(2) + SNAP_IPV4
        frame = frame_of(header + IPV4_HEADER + bytes([1, 2, 3]))
        self.assertEqual(parse(frame.payload(), frame.length()).header_length, 32)

        context = Context([int.from_bytes(A2, "little"), 0])
        beats = expected_outputs(frame, context)[0]
        out = b"".join(beat.data for beat in beats)[:37]
        self.assertEqual(out, A1 + A3 + bytes([0x08, 0x00]) + IPV4_HEADER + bytes([1, 2, 3]))
        self.assertEqual([beat.keep for beat in beats], [0xFFFF, 0xFFFF, 0x1F])

        status = 5 | (0x91 << 8) | TRANSLATED | IPV4
        self.assertEqual(beats[0].user, status | FIRST)
        self.assertEqual(beats[1].user, status)
        self.assertEqual(beats[2].user, status | IPV4_GOOD | (0x0402 << 24))

    def test_mesh_ae10_tagged(self):
        # ToDS and FromDS with mesh AE 10: DA = A5, SA = A6, header 58 bytes
        header = bytes([0x88, 0x03, 0, 0]) + A1 + A2 + A3 + bytes(2) + A4
        header += bytes([0x00, 0x01])
        header += bytes([0x02, 0x00, 1, 2, 3, 4]) + A5 + A6
        header += SNAP_IPV4
        self.assertEqual(len(header), 58)
        frame = frame_of(header + bytes([0x45]) + bytes(19))

        context = Context([0, (1 << 16) | 0xA00B])
        beats = expected_outputs(frame, context)[0]
        out = b"".join(beat.data for beat in beats)[:18]
        self.assertEqual(out, A5 + A6 + bytes([0x81, 0x00, 0xA0, 0x0B, 0x08, 0x00]))
        self.assertEqual(len(beats), 3)
        # header checksum is 0, so the header is bad, and the sum of no bytes is 0
        status = 5 | (0x91 << 8) | TRANSLATED | TAGGED | IPV4 | TA_MISMATCH
        self.assertEqual(beats[2].user, status)

    def test_runt_and_empty(self):
        frame = frame_of(bytes([0x08, 0x02]) + bytes(21))
        beats = expected_outputs(frame, Context())[0]
        self.assertEqual(beats[0].user & RUNT, RUNT)
        self.assertEqual(beats[0].user & TRANSLATED, 0)
        self.assertEqual(beats[-1].keep, (1 << 7) - 1)

        empty = InputFrame([Beat(bytes(16), 0)], 9, 0)
        beats = expected_outputs(empty, Context())[0]
        self.assertEqual(len(beats), 1)
        self.assertEqual(beats[0].keep, 0)
        self.assertEqual(beats[0].user, 9 | (0x80 << 8) | FIRST | RUNT | BAD_KEEP)


class Registers(unittest.TestCase):

    def test_map(self):
        engine = Engine()
        self.assertEqual(engine.access(False, 0x2100), (False, 0x4854453000000008))
        self.assertEqual(engine.access(True, 0x2100, 1), (True, 0))
        self.assertEqual(engine.access(False, 0x2000 | 13), (False, 5))
        self.assertEqual(engine.access(False, 0x2102), (True, 0))

    def test_held_word(self):
        engine = Engine()
        lane3_station7 = (3 << 10) | (7 << 1)
        engine.access(True, lane3_station7, 0x1111)
        self.assertEqual(engine.access(False, lane3_station7), (False, 0))
        engine.access(True, lane3_station7 | 1, 0x2222)
        self.assertEqual(engine.access(False, lane3_station7), (False, 0x1111))
        self.assertEqual(engine.access(False, lane3_station7 | 1), (False, 0x2222))


if __name__ == "__main__":
    unittest.main()
