# ----------------------------------------------------------------------------
# test_encoder.py : encoding rule, tie break and position wrap
# ----------------------------------------------------------------------------

import unittest

from aldc_model import Copy, Encoder, Literal, decode_records
from tests.streams import low_entropy, seeded


def filler(generator, length, avoid=b"xyz"):
    return bytes(generator.choice([value for value in range(256) if value not in avoid])
                 for _ in range(length))


class EncodingRule(unittest.TestCase):

    def test_hand_worked_short_record(self):
        # "ab" ends at rows 1 and 4, the lower row wins
        self.assertEqual(Encoder().record_tokens(b"abXabab"),
                         [Literal(0x61), Literal(0x62), Literal(0x58), Copy(2, 0), Copy(2, 0)])

    def test_tie_break_takes_lowest_end_row(self):
        # "xyz" at positions 3..5 (rows 3..5) and 1023..1025 (rows 1023, 0, 1).
        # The lowest end row is 1, so the copy starts at row 1023 and not at 3.
        generator = seeded(5)
        encoder = Encoder()
        encoder.record_tokens(filler(generator, 3) + b"xyz" + filler(generator, 1017))
        self.assertEqual(encoder.record_tokens(b"xyz"), [Copy(3, 3)])
        self.assertEqual(encoder.position, 1026)
        self.assertEqual(encoder.record_tokens(b"xyz"), [Copy(3, 1023)])

    def test_record_start_restarts(self):
        encoder = Encoder()
        self.assertEqual(encoder.record_tokens(b"abcd"), [Literal(value) for value in b"abcd"])
        self.assertEqual(encoder.record_tokens(b"cd"), [Copy(2, 2)])
        self.assertEqual(encoder.record_tokens(b"d"), [Literal(0x64)])
        self.assertEqual(encoder.record_tokens(b"bcd"), [Copy(3, 1)])

    def test_short_records_back_to_back(self):
        generator = seeded(7)
        records = [low_entropy(generator, length, b"ab") for _ in range(30) for length in range(1, 10)]
        encoder = Encoder()
        words = []
        for record in records:
            words += [word for word, last in encoder.encode_record(record)]
            tokens = encoder.last_tokens
            self.assertEqual(sum(1 if isinstance(token, Literal) else token.length for token in tokens),
                             len(record))
            if len(record) == 1:
                self.assertEqual(tokens, [Literal(record[0])])
        self.assertEqual(decode_records(words), records)

    def test_wrap_of_1024_positions(self):
        generator = seeded(9)
        block = generator.randbytes(700)
        encoder = Encoder()
        encoder.record_tokens(block)
        encoder.record_tokens(generator.randbytes(300))

        # positions 1000 to 1099 repeat 0 to 99, across the wrap
        tokens = encoder.record_tokens(block[:100])
        self.assertEqual(tokens, [Copy(100, 0)])
        self.assertEqual(encoder.position, 1100)

        self.assertEqual(encoder.record_tokens(block[100:200]), [Copy(100, 100)])

        # the only full match left spans rows 1000..1023 and 0..75
        self.assertEqual(encoder.record_tokens(block[:100]), [Copy(100, 1000)])
        self.assertEqual(encoder.position, 1300)

    def test_source_at_exactly_1024_back(self):
        generator = seeded(11)
        data = generator.randbytes(1024)
        encoder = Encoder()
        encoder.record_tokens(data)
        self.assertEqual(encoder.record_tokens(data[:5]), [Copy(5, 0)])

    def test_readiness_equals_true_history_after_access_point(self):
        generator = seeded(13)
        encoder = Encoder()
        for _ in range(40):
            encoder.record_tokens(low_entropy(generator, generator.randint(1, 90)))
            self.assertEqual(encoder.valid_rows(), encoder.true_history_rows())
        encoder.access_point()
        self.assertEqual(encoder.valid_rows(), 0)
        self.assertEqual(encoder.record_tokens(b"abab"), [Literal(0x61), Literal(0x62), Copy(2, 0)])


if __name__ == "__main__":
    unittest.main()
