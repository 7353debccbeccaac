# ----------------------------------------------------------------------------
# test_channel.py : channel commands, states, errors and resets
# ----------------------------------------------------------------------------

import unittest

from aldc_model import (ABORT, ABORT_WORD, ACCESS_POINT, APPEND, ENCODE, ERROR_BITS,
                        IDLE, IRQ_ERROR, IRQ_LOSS, IRQ_REBUILD_DONE, REBUILD, Channel,
                        check_record)
from tests.streams import mixed_records, replay_stream, seeded

COMMAND_ERROR = ERROR_BITS["COMMAND"]


class Commands(unittest.TestCase):

    def test_leaves_reset_idle(self):
        channel = Channel()
        self.assertEqual(channel.state, IDLE)
        self.assertEqual(channel.status(), 1 << 6)
        with self.assertRaises(RuntimeError):
            channel.open_record()

    def test_refusals(self):
        channel = Channel()
        for bits in (0, ACCESS_POINT | APPEND, ACCESS_POINT | ABORT, 8):
            self.assertEqual(channel.command(bits), "refused")
        self.assertEqual(channel.error, COMMAND_ERROR)
        self.assertEqual(channel.irq, 0)
        self.assertEqual(channel.state, IDLE)

        channel.index_count = 1
        self.assertEqual(channel.command(APPEND), "accepted")
        self.assertEqual(channel.state, REBUILD)
        channel.clear_error(COMMAND_ERROR)
        self.assertEqual(channel.command(ACCESS_POINT), "refused")
        self.assertEqual(channel.command(APPEND), "refused")
        self.assertEqual(channel.error, COMMAND_ERROR)
        self.assertEqual(channel.command(ABORT), "accepted")
        self.assertEqual(channel.state, IDLE)
        with self.assertRaises(RuntimeError):
            channel.rebuild([], [(0, 1)])

    def test_pending_until_end_marker(self):
        channel = Channel()
        channel.command(ACCESS_POINT)
        channel.open_record()
        self.assertEqual(channel.command(ACCESS_POINT), "pending")
        self.assertEqual(channel.status() >> 3 & 1, 1)
        self.assertEqual(channel.command(ABORT), "refused")
        channel.close_record(b"abcd")
        self.assertEqual(channel.status() >> 3 & 1, 0)
        self.assertEqual(channel.state, ENCODE)
        self.assertEqual(channel.position, 0)

        channel.open_record()
        self.assertEqual(channel.command(ABORT), "pending")
        self.assertEqual(channel.state, ENCODE)
        channel.close_record(b"abcd")
        self.assertEqual(channel.state, IDLE)
        self.assertEqual(channel.records, 2)

    def test_append_without_records(self):
        channel = Channel()
        channel.command(APPEND)
        self.assertEqual(channel.state, ENCODE)
        self.assertEqual(channel.replay_bytes, 0)
        self.assertEqual(channel.irq, IRQ_REBUILD_DONE)


class Rebuilds(unittest.TestCase):

    def test_append_then_encode(self):
        records = mixed_records(seeded(51), 2500)
        words, index = replay_stream(records)
        history = bytearray(b"".join(records))
        channel = Channel()
        channel.index_count = len(index)
        channel.command(APPEND)
        result = channel.rebuild(words, index, refill_delay=3)
        self.assertTrue(result.ok)
        self.assertEqual((channel.state, channel.replay_bytes, channel.position), (ENCODE, 2500, 2500))
        self.assertEqual(channel.status() & 0b111, ENCODE | 1 << 2)
        self.assertEqual(channel.irq, IRQ_REBUILD_DONE)

        record = bytes(history[1600:1900])
        self.assertTrue(check_record(channel.encode(record), history, record).ok)

    def test_error_ends_in_idle(self):
        words, index = replay_stream([b"one record"])
        channel = Channel()
        channel.index_count = 1
        channel.command(APPEND)
        result = channel.rebuild(words, [(0, 9)])
        self.assertEqual(result.error, "LENGTH")
        self.assertEqual(channel.state, IDLE)
        self.assertEqual(channel.error, ERROR_BITS["LENGTH"])
        self.assertEqual(channel.irq, IRQ_ERROR)
        channel.clear_irq(IRQ_ERROR)
        self.assertEqual(channel.irq, 0)


class Resets(unittest.TestCase):

    def test_loss_and_abort_word(self):
        cases = (
            (dict(), IDLE, False),
            (dict(record_at_port=True), IDLE, True),
            (dict(fifo_words=True), IDLE, True),
            (dict(), ENCODE, True),
        )
        for domain in ("core", "buf"):
            for outcome, state, lost in cases:
                channel = Channel()
                if state == ENCODE:
                    channel.command(ACCESS_POINT)
                    channel.encode(b"abc")
                self.assertEqual(channel.reset(domain, **outcome), ABORT_WORD)
                self.assertEqual(channel.state, IDLE)
                self.assertEqual(channel.loss, lost)
                self.assertEqual(bool(channel.irq & IRQ_LOSS), lost)

    def test_core_reset_clears_counters_and_access_point_clears_loss(self):
        channel = Channel()
        channel.command(ACCESS_POINT)
        channel.open_record()
        channel.command(APPEND)
        channel.reset("core")
        self.assertEqual((channel.records, channel.pending, channel.record_open), (0, None, False))
        self.assertTrue(channel.loss)
        channel.command(ABORT)
        self.assertTrue(channel.loss)
        channel.command(ACCESS_POINT)
        self.assertFalse(channel.loss)
        self.assertEqual(channel.position, 0)


if __name__ == "__main__":
    unittest.main()
