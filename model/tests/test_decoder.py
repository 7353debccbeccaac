# ----------------------------------------------------------------------------
# test_decoder.py : rebuild decoder, errors, record check and index ring
# ----------------------------------------------------------------------------

import unittest

from aldc_model import (ABORT_CODE, Copy, Decoder, Encoder, IndexRing, Literal,
                        check_record, encode_tokens)
from tests.streams import mixed_records, replay_stream, seeded


class Rebuild(unittest.TestCase):

    def test_records_and_shadow(self):
        records = mixed_records(seeded(21), 3000)
        words, index = replay_stream(records, gap_words=2)
        result = Decoder().rebuild(words, index)
        self.assertTrue(result.ok, result.detail)
        self.assertEqual(result.records, records)
        self.assertEqual(result.replay_bytes, 3000)
        history = b"".join(records)
        for position in range(3000 - 1024, 3000):
            self.assertEqual(result.shadow[position % 1024], history[position])

    def test_no_records(self):
        result = Decoder().rebuild([], [])
        self.assertTrue(result.ok)
        self.assertEqual(result.replay_bytes, 0)


class RebuildErrors(unittest.TestCase):

    def rebuild(self, words, index):
        return Decoder().rebuild(words, index)

    def assertError(self, result, error, record):
        self.assertEqual((result.error, result.error_record), (error, record), result.detail)

    def test_length(self):
        words, index = replay_stream([b"abcdef", b"abcabcabc"])
        self.assertError(self.rebuild(words, [index[0], (index[1][0], 8)]), "LENGTH", 1)
        self.assertError(self.rebuild(words, [index[0], (index[1][0], 10)]), "LENGTH", 1)
        self.assertError(self.rebuild(words, [(0, 5), index[1]]), "LENGTH", 0)

    def test_before_access_point(self):
        words = encode_tokens([Literal(1), Copy(2, 5)])
        self.assertError(self.rebuild(words, [(0, 3)]), "BEFORE_ACCESS_POINT", 0)
        words = encode_tokens([Literal(1), Copy(2, 0)])
        self.assertTrue(self.rebuild(words, [(0, 3)]).ok)

    def test_bad_code(self):
        for code in (0xFF0, 0xFFD, ABORT_CODE):
            words = encode_tokens([Literal(1)]) + encode_tokens([Literal(2)], code)
            self.assertError(self.rebuild(words, [(0, 1), (1, 1)]), "BAD_CODE", 1)

    def test_offset(self):
        words, index = replay_stream([b"a" * 40, b"b" * 40])
        self.assertError(self.rebuild(words, [index[0], (index[0][0], 40)]), "OFFSET", 1)

    def test_framing(self):
        words, index = replay_stream([b"record one", b"record two"])
        self.assertError(self.rebuild(words[:-1], index), "FRAMING", 1)
        self.assertError(self.rebuild(words + [0], index), "FRAMING", 1)
        self.assertError(self.rebuild(words, index + [(len(words), 4)]), "FRAMING", 2)
        self.assertError(self.rebuild(words[:index[1][0]], index), "FRAMING", 1)

    def test_first_error_wins(self):
        words = encode_tokens([Literal(1)]) + encode_tokens([Copy(2, 7)], ABORT_CODE)
        self.assertError(self.rebuild(words, [(0, 2), (1, 2)]), "LENGTH", 0)
        self.assertError(self.rebuild(words, [(0, 1), (1, 1)]), "BEFORE_ACCESS_POINT", 1)


class WholeWordDecoder(Decoder):
    """Writes each byte as a whole shadow word, clearing the lanes above it."""

    def store(self, position, value):
        row = position % 1024
        end = row - row % 4 + 4
        self.shadow[row:end] = bytes(end - row)
        super().store(position, value)


class ShadowLanes(unittest.TestCase):

    def test_replay_of_2049_keeps_lanes_above(self):
        # row 0 takes position 2048, rows 1..3 keep positions 1025..1027
        generator = seeded(23)
        records = [bytes(generator.randint(1, 255) for _ in range(length)) for length in (1000, 1049)]
        history = b"".join(records)
        words, index = replay_stream(records)
        appended = bytes(8)

        outcomes = []
        for decoder in (Decoder(), WholeWordDecoder()):
            result = decoder.rebuild(words, index)
            encoder = Encoder()
            encoder.append_start(result.replay_bytes, result.shadow, refill_delay=0)
            encoder.idle(300)
            outcomes.append((result.shadow[1:4], check_record(encoder.encode_record(appended), history, appended)))

        self.assertEqual(outcomes[0][0], history[1025:1028])
        self.assertTrue(outcomes[0][1].ok, outcomes[0][1].problems)
        self.assertEqual(outcomes[1][0], bytes(3))
        self.assertFalse(outcomes[1][1].ok)


class RecordCheck(unittest.TestCase):

    def setUp(self):
        generator = seeded(25)
        self.history = generator.randbytes(1500)
        self.record = self.history[600:700] + b"tail" + self.history[1400:1450]
        encoder = Encoder()
        encoder.record_tokens(self.history)
        self.words = encoder.encode_record(self.record)

    def test_good_record_passes(self):
        result = check_record(self.words, self.history, self.record)
        self.assertTrue(result.ok, result.problems)

    def test_corrupted_word_is_caught(self):
        # planted fault: lowest displacement bit of the first copy (100 bytes) flipped
        self.assertEqual(self.words[0][0] >> 27, 0b11111)
        corrupted = list(self.words)
        corrupted[0] = (self.words[0][0] ^ 1 << 9, self.words[0][1])
        result = check_record(corrupted, self.history, self.record)
        self.assertFalse(result.ok)
        self.assertIn("first difference at 0", result.problems[-1])

    def test_framing_faults_are_caught(self):
        plain = [word for word, last in self.words]
        self.assertFalse(check_record(plain[:-1], self.history, self.record).ok)
        self.assertFalse(check_record(plain + [0], self.history, self.record).ok)
        self.assertFalse(check_record(plain[:-1] + [plain[-1] | 1], self.history, self.record).ok)
        self.assertFalse(check_record([(word, True) for word in plain], self.history, self.record).ok)

    def test_copy_before_access_point_is_caught(self):
        words = encode_tokens([Copy(2, 1000)])
        result = check_record(words, b"ab", b"ab")
        self.assertFalse(result.ok)
        self.assertIn("refers to position -24", result.problems[0])


def ring_feed(ring, entries, generator):
    """Host side of the index ring: writes entries while the decoder reads them."""
    written = 0
    for record in range(len(entries)):
        while (entry := ring.decoder_read(record)) is None:
            for _ in range(generator.randint(1, 9)):
                if written < len(entries) and ring.host_may_write(written):
                    ring.write_entry(written, *entries[written])
                    ring.advance_head()
                    written += 1
        yield entry


class IndexRingOrder(unittest.TestCase):

    def test_ring_refuses_overwrite_of_unread_entries(self):
        ring = IndexRing()
        ring.append()
        self.assertTrue(ring.host_may_write(63))
        self.assertFalse(ring.host_may_write(64))
        self.assertIsNone(ring.decoder_read(0))
        ring.write_entry(0, 0x12345, 0x10001)
        ring.advance_head()
        self.assertEqual(ring.memory[:4], [0x2345, 0x1, 0x0001, 0x1])
        self.assertEqual(ring.decoder_read(0), (0x12345, 0x10001))
        self.assertTrue(ring.host_may_write(64))
        self.assertIsNone(ring.decoder_read(1))

    def test_more_than_64_records(self):
        generator = seeded(27)
        entries = [(record * 70001 + 5, record * 65537 + 1) for record in range(300)]
        ring = IndexRing()
        ring.append()
        self.assertEqual(list(ring_feed(ring, entries, generator)), entries)

    def test_rebuild_of_150_records_through_the_ring(self):
        generator = seeded(29)
        records = [generator.randbytes(generator.randint(1, 30)) for _ in range(150)]
        words, index = replay_stream(records, gap_words=1)
        ring = IndexRing()
        ring.append()
        result = Decoder().rebuild(words, ring_feed(ring, index, generator))
        self.assertTrue(result.ok, result.detail)
        self.assertEqual(result.records, records)
        self.assertEqual(ring.tail, 150 % 128)


if __name__ == "__main__":
    unittest.main()
