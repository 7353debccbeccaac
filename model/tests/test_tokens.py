# ----------------------------------------------------------------------------
# test_tokens.py : token codes, packing and round trips
# ----------------------------------------------------------------------------

import unittest

from aldc_model import (ABORT_WORD, END_MARKER, ABORT_CODE, Copy, Control, Encoder,
                        Literal, TokenReader, decode_records, decode_tokens,
                        encode_tokens, max_words, token_bits)
from tests.streams import low_entropy, seeded

# strings whose every pair of neighbouring bytes is unique
UNIQUE_PAIRS = bytes(range(256)) + bytes(3 * step % 256 for step in range(20))


class TokenCodes(unittest.TestCase):

    def test_length_code_widths(self):
        widths = {2: 2, 3: 2, 4: 4, 7: 4, 8: 6, 15: 6, 16: 8, 31: 8, 32: 12, 271: 12}
        for length, width in widths.items():
            value, bits = token_bits(Copy(length, 0x155))
            self.assertEqual(bits, 1 + width + 10)
            self.assertEqual(value >> (bits - 1), 1)
            self.assertEqual(value & 0x3FF, 0x155)
        self.assertEqual(token_bits(Copy(2, 0))[0] >> 10, 0b100)
        self.assertEqual(token_bits(Copy(3, 0))[0] >> 10, 0b101)
        self.assertEqual(token_bits(Copy(271, 0))[0] >> 10, 0x1FEF)

    def test_every_length_round_trips(self):
        for length in range(2, 272):
            tokens = [Literal(0x5A), Copy(length, length * 7 % 1024)]
            self.assertEqual(decode_tokens(encode_tokens(tokens))[:2], (tokens, END_MARKER))

    def test_hand_packed_words(self):
        self.assertEqual(encode_tokens([Literal(0x61)]), [0x30FFFC00])
        self.assertEqual(encode_tokens([]), [0xFFF80000])
        self.assertEqual(ABORT_WORD, 0xFFF00000)
        self.assertEqual(decode_tokens([ABORT_WORD])[1], ABORT_CODE)

    def test_reserved_codes_decode_as_control(self):
        for code in range(0xFF0, 0x1000):
            self.assertEqual(TokenReader(encode_tokens([], code)).next_token(), Control(code))

    def test_worst_case_word_count(self):
        generator = seeded(3)
        for length in (1, 2, 3, 7, 100, 271, 1000):
            encoder = Encoder()
            words = encoder.encode_record(generator.randbytes(length))
            self.assertLessEqual(len(words), max_words(length))
        self.assertEqual(max_words(1), 1)
        self.assertEqual(max_words(3), 2)


class RoundTrip(unittest.TestCase):

    def encode(self, records):
        encoder = Encoder()
        words = []
        for record in records:
            record_words = encoder.encode_record(record)
            self.assertEqual([last for word, last in record_words],
                             [False] * (len(record_words) - 1) + [True])
            words += [word for word, last in record_words]
        return words, encoder

    def test_random_low_entropy_and_runs(self):
        generator = seeded(1)
        records = [generator.randbytes(generator.randint(1, 700)) for _ in range(8)]
        records += [low_entropy(generator, generator.randint(1, 700)) for _ in range(8)]
        records += [bytes([value]) * length for value, length in ((0, 1), (7, 2), (255, 1500), (9, 272))]
        generator.shuffle(records)
        words, encoder = self.encode(records)
        self.assertEqual(decode_records(words), records)
        self.assertEqual(encoder.position, sum(map(len, records)))

    def test_forced_restart_at_271(self):
        tokens = Encoder().record_tokens(b"a" * 600)
        self.assertEqual(tokens, [Literal(0x61), Copy(271, 0), Copy(271, 0), Copy(57, 0)])

    def test_string_lengths_2_to_271(self):
        for length in range(2, 272):
            encoder = Encoder()
            encoder.record_tokens(UNIQUE_PAIRS)
            self.assertEqual(encoder.record_tokens(UNIQUE_PAIRS[:length]), [Copy(length, 0)])

    def test_string_of_272_restarts(self):
        encoder = Encoder()
        encoder.record_tokens(UNIQUE_PAIRS)
        self.assertEqual(encoder.record_tokens(UNIQUE_PAIRS[:273]),
                         [Copy(271, 0), Copy(2, 271)])


if __name__ == "__main__":
    unittest.main()
