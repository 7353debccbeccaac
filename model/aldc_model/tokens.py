# ----------------------------------------------------------------------------
# tokens.py : ALDC tokens and 32-bit word packing
# ----------------------------------------------------------------------------

from typing import NamedTuple

# ============================================================================
# Format constants
# ============================================================================

ROWS         = 1024
WORD_MASK    = 0xFFFFFFFF
MAX_LENGTH   = 271
END_MARKER   = 0xFFF
ABORT_CODE   = 0xFFE
RESERVED     = range(0xFF0, 0xFFE)
ABORT_WORD   = ((1 << 12) | ABORT_CODE) << 19


class Literal(NamedTuple):
    value: int


class Copy(NamedTuple):
    length: int
    displacement: int


class Control(NamedTuple):
    code: int


class OutOfWords(Exception):
    pass


def max_words(length):
    return (9 * length + 13 + 31) // 32


def copy_source(position, displacement):
    return position - ROWS + (displacement - position) % ROWS

# ============================================================================
# Token bits
# ============================================================================

def length_field(length):
    if length < 4:
        return length - 2, 2
    if length < 8:
        return 0b1000 | (length - 4), 4
    if length < 16:
        return 0b110000 | (length - 8), 6
    if length < 32:
        return 0b11100000 | (length - 16), 8
    return 0xF00 | (length - 32), 12


def token_bits(token):
    if isinstance(token, Literal):
        return token.value, 9
    if isinstance(token, Copy):
        if not 2 <= token.length <= MAX_LENGTH or not 0 <= token.displacement < ROWS:
            raise ValueError(f"bad copy {token}")
        field, width = length_field(token.length)
        return (1 << width | field) << 10 | token.displacement, width + 11
    return 1 << 12 | token.code, 13

# ============================================================================
# Packing
# ============================================================================

class WordPacker:
    def __init__(self):
        self.words = []
        self.bits = 0
        self.count = 0

    def put(self, value, width):
        self.bits = self.bits << width | value
        self.count += width
        while self.count >= 32:
            self.count -= 32
            self.words.append(self.bits >> self.count & WORD_MASK)
        self.bits &= (1 << self.count) - 1

    def close(self, code=END_MARKER):
        self.put(*token_bits(Control(code)))
        if self.count:
            self.put(0, 32 - self.count)
        words, self.words = self.words, []
        return words


def encode_tokens(tokens, code=END_MARKER):
    packer = WordPacker()
    for token in tokens:
        packer.put(*token_bits(token))
    return packer.close(code)

# ============================================================================
# Unpacking
# ============================================================================

class TokenReader:
    def __init__(self, words, word_index=0):
        self.words = words
        self.bit = 32 * word_index

    @property
    def word_index(self):
        return (self.bit + 31) // 32

    def take(self, width):
        end = self.bit + width
        if end > 32 * len(self.words):
            raise OutOfWords(self.bit)
        first = self.bit // 32
        last = (end - 1) // 32
        chunk = 0
        for word in self.words[first:last + 1]:
            chunk = chunk << 32 | word
        self.bit = end
        return chunk >> (32 * (last + 1) - end) & ((1 << width) - 1)

    def next_token(self):
        if not self.take(1):
            return Literal(self.take(8))
        if not self.take(1):
            length = 2 + self.take(1)
        elif not self.take(1):
            length = 4 + self.take(2)
        elif not self.take(1):
            length = 8 + self.take(3)
        elif not self.take(1):
            length = 16 + self.take(4)
        else:
            field = self.take(8)
            if field >= 0xF0:
                return Control(0xF00 | field)
            length = 32 + field
        return Copy(length, self.take(10))

    def fill_is_zero(self):
        spare = -self.bit % 32
        return spare == 0 or self.take(spare) == 0


def decode_tokens(words, word_index=0):
    """Tokens of one record, its control code and the index of the next word."""
    reader = TokenReader(words, word_index)
    tokens = []
    token = reader.next_token()
    while not isinstance(token, Control):
        tokens.append(token)
        token = reader.next_token()
    return tokens, token.code, reader.word_index


def expand(tokens, history):
    """Append the bytes of tokens to history, a bytearray from the access point."""
    for token in tokens:
        if isinstance(token, Literal):
            history.append(token.value)
            continue
        source = copy_source(len(history), token.displacement)
        if source < 0:
            raise ValueError(f"copy at {len(history)} from {source}")
        for offset in range(token.length):
            history.append(history[source + offset])
    return history


def decode_records(words):
    """Records of a stream of compressed words that starts at an access point."""
    history = bytearray()
    records = []
    index = 0
    while index < len(words):
        tokens, code, index = decode_tokens(words, index)
        if code != END_MARKER:
            raise ValueError(f"control code {code:03X}")
        start = len(history)
        expand(tokens, history)
        records.append(bytes(history[start:]))
    return records
