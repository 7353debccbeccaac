# ----------------------------------------------------------------------------
# streams.py : record and replay stream builders for tests
# ----------------------------------------------------------------------------

import random

from aldc_model import Encoder


def low_entropy(generator, length, alphabet=b"abcd"):
    return bytes(generator.choice(alphabet) for _ in range(length))


def mixed_records(generator, total, longest=300):
    """Records of random, low-entropy and run data adding up to total bytes."""
    records = []
    while total:
        length = min(total, generator.randint(1, longest))
        kind = generator.randrange(3)
        if kind == 0:
            record = generator.randbytes(length)
        elif kind == 1:
            record = low_entropy(generator, length)
        else:
            record = bytes([generator.randrange(256)]) * length
        records.append(record)
        total -= length
    return records


def replay_stream(records, gap_words=0):
    """Compressed words and record index of records encoded from an access point."""
    encoder = Encoder()
    words = []
    index = []
    for record in records:
        words += [0] * gap_words
        index.append((len(words), len(record)))
        words += [word for word, last in encoder.encode_record(record)]
    return words, index


def seeded(seed):
    return random.Random(seed)
