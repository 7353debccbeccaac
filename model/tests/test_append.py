# ----------------------------------------------------------------------------
# test_append.py : append points, readiness and refill
# ----------------------------------------------------------------------------

import unittest

from aldc_model import Copy, Decoder, Encoder, Literal, check_record
from aldc_model.encoder import ALL_ROWS
from tests.streams import low_entropy, mixed_records, replay_stream, seeded


class AuditedEncoder(Encoder):
    """Checks on every eighth byte that each valid row holds its true history byte."""

    def __init__(self, history):
        super().__init__()
        self.history = history
        self.faults = []

    def audit(self):
        valid = self.valid_rows()
        if valid & ~self.true_history_rows():
            self.faults.append(f"masked history at position {self.position}")
        for row in range(1024):
            if valid >> row & 1 and self.row_bytes[row] != self.history[self.row_position[row]]:
                self.faults.append(f"row {row} wrong at position {self.position}")

    def _encoder_write(self, value):
        if self.position % 8 == 0:
            self.audit()
        self.history.append(value)
        super()._encoder_write(value)


def rebuilt(records):
    words, index = replay_stream(records)
    result = Decoder().rebuild(words, index)
    assert result.ok, result.detail
    return result


def appended_records(generator, history, count):
    """Slices of recent history, some altered, and fresh low-entropy data."""
    records = []
    for _ in range(count):
        length = generator.randint(1, 300)
        if history and generator.random() < 0.7:
            start = generator.randrange(max(0, len(history) - 1100), len(history))
            record = bytearray(history[start:start + length] or b"q")
            if generator.random() < 0.5:
                record[generator.randrange(len(record))] ^= 0x40
        else:
            record = low_entropy(generator, length)
        records.append(bytes(record))
        history += record
    return records


class ReplayLengths(unittest.TestCase):

    def test_appended_records_decode_from_the_access_point(self):
        generator = seeded(31)
        for replay_bytes in (0, 1, 3, 100, 300, 1023, 1024, 2049, 5000):
            for delay in (0, 9, 150, 2000):
                with self.subTest(replay_bytes=replay_bytes, delay=delay):
                    records = mixed_records(generator, replay_bytes)
                    result = rebuilt(records)
                    history = bytearray(b"".join(records))
                    self.assertEqual(result.replay_bytes, replay_bytes)
                    self.assertEqual(result.records, records)

                    encoder = AuditedEncoder(bytearray(history))
                    encoder.append_start(replay_bytes, result.shadow, delay)
                    for record in appended_records(generator, bytes(history), 6):
                        check = check_record(encoder.encode_record(record), history, record)
                        self.assertTrue(check.ok, check.problems)
                        history += record
                    encoder.idle(delay + 300)
                    encoder.audit()
                    self.assertEqual(encoder.faults, [])

                    # refill rows above a late meeting point wait for the encoder
                    segment = encoder.position % 1024 // 32
                    masked = encoder.true_history_rows() & ~encoder.valid_rows()
                    self.assertEqual(masked & ~(0xFFFFFFFF << 32 * segment), 0)

    def test_same_timing_gives_same_tokens(self):
        generator = seeded(33)
        records = mixed_records(generator, 1500)
        result = rebuilt(records)
        appended = appended_records(generator, b"".join(records), 4)
        streams = []
        for delay in (0, 0, 60):
            encoder = Encoder()
            encoder.append_start(1500, result.shadow, delay)
            streams.append([encoder.encode_record(record) for record in appended])
        self.assertEqual(streams[0], streams[1])
        self.assertNotEqual(streams[0], streams[2])


class AppendSegment(unittest.TestCase):

    def setUp(self):
        # positions 1024..1039 hold byte values found nowhere else
        generator = seeded(35)
        self.history = bytes(generator.randrange(200) for _ in range(1024)) + bytes(range(200, 216))
        self.shadow = rebuilt([self.history[:600], self.history[600:]]).shadow
        self.record = bytes(range(200, 208))

    def test_rows_below_r_mod_32_wait_for_refill(self):
        encoder = Encoder()
        encoder.append_start(1040, self.shadow, refill_delay=20)
        self.assertEqual(encoder.valid_rows(), 0)
        self.assertEqual(encoder.record_tokens(self.record), [Literal(value) for value in self.record])
        self.assertEqual(encoder.valid_rows(), 0xFF << 16)

        # refill writes words 3, 2 and 1, rows 4..15 still masked
        encoder.idle(15)
        self.assertEqual(encoder.row_position[4:16], list(range(1028, 1040)))
        self.assertEqual(encoder.valid_rows() & 0xFFFF, 0)

        # word 0 sets append_low_done
        encoder.idle(1)
        self.assertEqual(encoder.valid_rows() & 0xFFFFFFFF, 0xFFFFFF)
        self.assertEqual(encoder.record_tokens(self.record), [Copy(8, 0)])

    def test_tokens_follow_refill_timing(self):
        encoder = Encoder()
        encoder.append_start(1040, self.shadow, refill_delay=0)
        expected = [Literal(value) for value in self.record[:4]] + [Copy(4, 4)]
        self.assertEqual(encoder.record_tokens(self.record), expected)

    def test_segment_becomes_ready_when_the_encoder_leaves(self):
        encoder = Encoder()
        encoder.append_start(1040, self.shadow, refill_delay=0)
        encoder.record_tokens(bytes(16))
        self.assertEqual(encoder.ready & 1, 1)
        self.assertEqual(encoder.valid_rows() & 0xFFFFFFFF, 0xFFFFFFFF)


class RefillStop(unittest.TestCase):

    def test_4096_without_data_finishes(self):
        records = mixed_records(seeded(37), 4096)
        history = b"".join(records)
        encoder = Encoder()
        encoder.append_start(4096, rebuilt(records).shadow, refill_delay=10)
        encoder.idle(265)
        self.assertTrue(encoder.refill_running)
        encoder.idle(1)
        self.assertEqual(encoder.refill_stop, "done")
        self.assertEqual(encoder.ready, 0xFFFFFFFF)
        self.assertEqual(encoder.valid_rows(), ALL_ROWS)
        self.assertEqual(bytes(encoder.row_bytes), history[3072:])

    def test_1001_without_data_finishes(self):
        records = mixed_records(seeded(39), 1001)
        encoder = Encoder()
        encoder.append_start(1001, rebuilt(records).shadow, refill_delay=0)
        encoder.idle(251)
        self.assertEqual(encoder.refill_stop, "done")
        self.assertEqual(encoder.valid_rows(), (1 << 1001) - 1)
        self.assertEqual(encoder.true_history_rows(), (1 << 1001) - 1)
        self.assertEqual(encoder.refill_rows, (1 << 1001) - 1)

    def test_1001_with_data_waiting_restores_most_history(self):
        generator = seeded(41)
        records = mixed_records(generator, 1001)
        history = bytearray(b"".join(records))
        encoder = Encoder()
        encoder.append_start(1001, rebuilt(records).shadow, refill_delay=0)
        record = bytes(history[300:900])
        check = check_record(encoder.encode_record(record), history, record)
        self.assertTrue(check.ok, check.problems)

        # the two meet near row 180, after about 205 cycles
        self.assertEqual(encoder.refill_stop, "encoder")
        self.assertTrue(200 <= encoder.refill_next <= 210)
        self.assertGreater(bin(encoder.refill_rows).count("1"), 800)
        self.assertEqual(encoder.true_history_rows(), ALL_ROWS)
        self.assertEqual(encoder.valid_rows(), ALL_ROWS)

    def test_new_append_stops_refill(self):
        encoder = Encoder()
        encoder.append_start(3000, bytes(1024), refill_delay=5)
        encoder.append_start(0, bytes(1024))
        self.assertEqual(encoder.refill_stop, "done")
        encoder.append_start(3000, bytes(1024), refill_delay=5)
        encoder.access_point()
        self.assertEqual(encoder.refill_stop, "stopped")
        self.assertEqual(encoder.valid_rows(), 0)


if __name__ == "__main__":
    unittest.main()
