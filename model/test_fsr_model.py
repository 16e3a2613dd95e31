import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import fsr_model as fsr


def first_difference(left, right):
    """Index of the first differing element; unittest's own list diff is far too slow at frame size."""
    if len(left) != len(right):
        return min(len(left), len(right))
    for i, (a, b) in enumerate(zip(left, right)):
        if a != b:
            return i
    return None


class Packing(unittest.TestCase):
    def test_first_word_by_hand(self):
        # samples 0, 1, 2, 3 sit at bits 0, 10, 20 and 30 of word 0
        words = fsr.pack(list(range(16)))
        self.assertEqual(words[0], 0xC0200400)

    def test_sample_across_words(self):
        samples = [0] * 16
        samples[3] = 0x3FF
        self.assertEqual(fsr.pack(samples), [0xC0000000, 0x000000FF, 0, 0, 0])

    def test_last_sample_at_top(self):
        samples = [0] * 16
        samples[15] = 0x201
        self.assertEqual(fsr.pack(samples)[4], 0x80400000)

    def test_round_trip(self):
        generator = random.Random(7)
        samples = [generator.randrange(1024) for _ in range(1000)]
        self.assertIsNone(first_difference(fsr.unpack(fsr.pack(samples), len(samples)), samples))

    def test_partial_group_and_padding(self):
        words = fsr.pack_frame([0x3FF] * 17)
        self.assertEqual(len(words), 16)
        self.assertEqual(words[5], 0x3FF)
        self.assertEqual(words[6:], [0] * 10)

    def test_frame_lengths(self):
        self.assertEqual(fsr.padded_words(1728 * 625), 337504)
        self.assertEqual(fsr.padded_words(1716 * 525), 281536)
        for geometry in fsr.GEOMETRIES.values():
            self.assertEqual(fsr.padded_words(geometry.frame_samples()), geometry.frame_words)

    def test_switch_word_boundaries(self):
        for geometry in fsr.GEOMETRIES.values():
            word = geometry.switch_word
            self.assertEqual(word % 40, 0)
            sample = word * 32 // 10
            line = geometry.frame_lines()[sample // geometry.samples]
            self.assertGreaterEqual(sample % geometry.samples, geometry.active_start)
            self.assertFalse(geometry.is_active(line))


class TimingReference(unittest.TestCase):
    def test_xyz_table(self):
        expected = {(0, 0, 0): 0x200, (0, 0, 1): 0x274, (0, 1, 0): 0x2AC, (0, 1, 1): 0x2D8,
                    (1, 0, 0): 0x31C, (1, 0, 1): 0x368, (1, 1, 0): 0x3B0, (1, 1, 1): 0x3C4}
        for (f, v, h), word in expected.items():
            self.assertEqual(fsr.trs_xyz(f, v, h), word)

    def test_flags_625(self):
        g = fsr.GEOMETRY_625
        self.assertEqual(fsr.line_flags(g, 1), (0, 1))
        self.assertEqual(fsr.line_flags(g, 23), (0, 0))
        self.assertEqual(fsr.line_flags(g, 313), (1, 1))
        self.assertEqual(fsr.line_flags(g, 623), (1, 0))
        self.assertEqual(fsr.line_flags(g, 625), (1, 1))

    def test_frame_order_525(self):
        lines = fsr.GEOMETRY_525.frame_lines()
        self.assertEqual(lines[0], 4)
        self.assertEqual(lines[-1], 3)
        self.assertEqual(fsr.GEOMETRY_525.field_of(2), 1)


class Edh(unittest.TestCase):
    def test_crc_check_value(self):
        # CRC-16/KERMIT (reflected x^16 + x^12 + x^5 + 1, zero start) of "123456789"
        self.assertEqual(fsr.crc_bits(b"123456789", 8), 0x2189)

    def test_table_matches_serial(self):
        generator = random.Random(3)
        samples = [generator.randrange(1024) for _ in range(500)]
        self.assertEqual(fsr.crc_samples(samples), fsr.crc_bits(samples, 10))

    def test_packet_format(self):
        packet = fsr.edh_packet(0xBEEF, 0x1234)
        self.assertEqual(len(packet), fsr.EDH_WORDS)
        self.assertEqual(packet[:6], [0x000, 0x3FF, 0x3FF, 0x1F4, 0x200, 0x110])
        for word in packet[3:22]:
            parity = bin(word & 0xFF).count("1") & 1
            self.assertEqual(word >> 8 & 1, parity)
            self.assertEqual(word >> 9 & 1, parity ^ 1)
        total = sum(w & 0x1FF for w in packet[3:22]) & 0x1FF
        self.assertEqual(packet[22] & 0x1FF, total)
        self.assertEqual(packet[22] >> 9, (total >> 8 & 1) ^ 1)
        self.assertEqual(fsr.parse_edh_packet(packet), (0xBEEF, 0x1234, True, True))

    def test_packet_position(self):
        g = fsr.BENCH_625
        line = fsr.Picture(g, 0).line(0, g.edh1_line)
        self.assertEqual(line[g.active_start - 5 - 22:g.active_start - 5 + 1][:3], [0x000, 0x3FF, 0x3FF])
        self.assertEqual(line[g.active_start - 4:g.active_start], fsr.trs(0, 1, 0))

    def test_playout_regenerates_input_packets(self):
        g = fsr.BENCH_625
        picture = fsr.Picture(g, 1)
        store = fsr.FrameStore(g)
        playout = fsr.Playout(g)
        for frame in range(3):
            store.ingest(1, fsr.pack_frame(picture.frame(frame)))
            out, packets = playout.frame(store.fetch(1, frame))
            expected = picture.frame(frame)
            first_packet = fsr.edh_slice(g)
            self.assertIsNone(first_difference(out[first_packet.stop:], expected[first_packet.stop:]))
            if frame:
                self.assertIsNone(first_difference(out, expected))
                self.assertEqual(packets, [picture.line(frame, g.edh1_line)[fsr.edh_slice(g)],
                                           picture.line(frame, g.edh2_line)[fsr.edh_slice(g)]])
            else:
                self.assertEqual(fsr.parse_edh_packet(packets[0])[2:], (False, False))

    def test_previous_frame_of_frame_zero(self):
        g = fsr.BENCH_525
        picture = fsr.Picture(g, 2)
        packet = picture.line(0, g.edh1_line)[fsr.edh_slice(g)]
        self.assertEqual(fsr.parse_edh_packet(packet)[:2], picture.field_crcs(fsr.FRAME_NUMBERS - 1, 1))


class FrameStore(unittest.TestCase):
    def setUp(self):
        self.geometry = fsr.BENCH_625
        self.store = fsr.FrameStore(self.geometry)
        self.frames = [fsr.pack_frame(fsr.Picture(self.geometry, 0).frame(n)) for n in range(4)]

    def test_offset_one_and_two(self):
        self.store.ingest(0, self.frames[0])
        self.store.ingest(0, self.frames[1])
        self.assertIsNone(first_difference(self.store.fetch(0, 0), self.frames[1]))
        self.store.offset_two[0] = True
        self.assertIsNone(first_difference(self.store.fetch(0, 1), self.frames[0]))

    def test_no_frame_gives_black(self):
        self.store.offset_two[0] = True
        self.store.ingest(0, self.frames[0])
        self.assertIsNone(self.store.fetch(0, 0))

    def test_rejected_frame_is_rewound(self):
        self.store.ingest(0, self.frames[0])
        ring = self.store.rings[0]
        start = ring.write_address
        self.assertFalse(self.store.ingest(0, self.frames[1][:-8]))
        self.assertFalse(self.store.ingest(0, self.frames[1] + [0] * 8))
        self.assertFalse(self.store.ingest(0, self.frames[1], lines_ok=False))
        self.assertEqual(ring.write_address, start)
        self.assertTrue(self.store.ingest(0, self.frames[2]))
        self.assertIsNone(first_difference(self.store.fetch(0, 0), self.frames[2]))

    def test_long_frame_writes_frame_words_only(self):
        self.store.ingest(0, self.frames[0])
        ring = self.store.rings[0]
        self.store.ingest(0, self.frames[1] + [0x12345678] * 8)
        self.assertNotIn(0x12345678, ring.words.values())

    def test_receive_reset_keeps_records(self):
        self.store.ingest(0, self.frames[0])
        ring = self.store.rings[0]
        ring.write_burst(self.frames[1][:8])
        ring.receive_reset()
        self.assertEqual(ring.write_address, ring.frame_start)
        self.assertIsNone(first_difference(self.store.fetch(0, 0), self.frames[0]))

    def test_repeat_and_drop(self):
        self.store.ingest(0, self.frames[0])
        first = self.store.fetch(0, 0)
        second = self.store.fetch(0, 1)
        self.assertIsNone(first_difference(first, second))
        self.store.ingest(0, self.frames[1])
        self.store.ingest(0, self.frames[2])
        self.assertIsNone(first_difference(self.store.fetch(0, 2), self.frames[2]))

    def test_shared_decision(self):
        self.store.ingest(0, self.frames[0])
        first = self.store.fetch(0, 0)
        self.store.ingest(0, self.frames[1])
        self.assertIsNone(first_difference(self.store.fetch(0, 0), first))

    def test_switch_at_switch_word(self):
        other = fsr.pack_frame(fsr.Picture(self.geometry, 1).frame(0))
        self.store.ingest(0, self.frames[0])
        self.store.ingest(1, other)
        words = self.store.fetch_switched(0, 1, 0)
        cut = self.geometry.switch_word
        self.assertIsNone(first_difference(words[:cut], self.frames[0][:cut]))
        self.assertIsNone(first_difference(words[cut:], other[cut:]))
        samples = fsr.unpack(words, self.geometry.frame_samples())
        expected = fsr.Picture(self.geometry, 0).frame(0)
        self.assertIsNone(first_difference(samples[:cut * 32 // 10], expected[:cut * 32 // 10]))


class BlackFrame(unittest.TestCase):
    def test_black_frame(self):
        g = fsr.BENCH_525
        out, packets = fsr.Playout(g).frame(None)
        self.assertEqual(len(out), g.frame_samples())
        line = out[g.samples:2 * g.samples]
        self.assertEqual(line[0:4], fsr.trs(0, 0, 1))
        self.assertEqual(line[g.active_start:g.active_start + 2], [0x200, 0x040])


if __name__ == "__main__":
    unittest.main()
