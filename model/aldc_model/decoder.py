# ----------------------------------------------------------------------------
# decoder.py : rebuild decoder, record check and index ring
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

from .tokens import (ROWS, END_MARKER, Literal, Control, OutOfWords, TokenReader,
                     copy_source)

ERRORS = ("LENGTH", "BEFORE_ACCESS_POINT", "BAD_CODE", "OFFSET", "FRAMING")


@dataclass
class RebuildResult:
    replay_bytes: int
    shadow: bytes
    records: list
    error: str = None
    error_record: int = None
    detail: str = ""

    @property
    def ok(self):
        return self.error is None


class RebuildFault(Exception):
    def __init__(self, error, detail):
        super().__init__(f"{error}: {detail}")
        self.error = error
        self.detail = detail

# ============================================================================
# Rebuild decoder
# ============================================================================

class Decoder:
    """Replays the rebuild stream of one append from position 0.

    words is the stream, with rbd_last on its final word, and index is an
    iterable of (offset_words, length_bytes), one entry per record.
    """

    def __init__(self):
        self.shadow = bytearray(ROWS)
        self.position = 0

    def store(self, position, value):
        # one byte lane only, so the rest of the word keeps positions 1,024 back
        self.shadow[position % ROWS] = value

    def load(self, position):
        return self.shadow[position % ROWS]

    def rebuild(self, words, index):
        self.shadow = bytearray(ROWS)
        self.position = 0
        records = []
        next_word = 0
        number = None
        try:
            for number, (offset, length) in enumerate(index):
                if offset < next_word:
                    raise RebuildFault("OFFSET", f"offset {offset} behind word {next_word}")
                reader = TokenReader(words, offset)
                records.append(self._record(reader, length))
                next_word = reader.word_index
            if records and next_word != len(words):
                raise RebuildFault("FRAMING", f"no rbd_last on word {next_word - 1}")
        except RebuildFault as fault:
            return RebuildResult(self.position, bytes(self.shadow), records,
                                 fault.error, number, fault.detail)
        return RebuildResult(self.position, bytes(self.shadow), records)

    def _record(self, reader, length):
        record = bytearray()
        while True:
            try:
                token = reader.next_token()
            except OutOfWords:
                raise RebuildFault("FRAMING", f"rbd_last inside the record at {self.position}") from None

            if isinstance(token, Control):
                if token.code != END_MARKER:
                    raise RebuildFault("BAD_CODE", f"code {token.code:03X} at {self.position}")
                break

            if isinstance(token, Literal):
                count = 1
                source = None
            else:
                count = token.length
                source = copy_source(self.position, token.displacement)
                if source < 0:
                    raise RebuildFault("BEFORE_ACCESS_POINT", f"copy at {self.position} from {source}")

            for step in range(count):
                value = token.value if source is None else self.load(source + step)
                self.store(self.position, value)
                self.position += 1
                record.append(value)

        if len(record) != length:
            raise RebuildFault("LENGTH", f"{len(record)} bytes, not {length}")
        return bytes(record)

# ============================================================================
# Appended record check
# ============================================================================

@dataclass
class CheckResult:
    ok: bool
    problems: list = field(default_factory=list)


def check_record(words, history, record):
    """Decode one compressed record against every byte since the access point.

    words are ints or (word, last) pairs. The record passes when every copy
    refers to a position from 0 within the last 1,024, the bytes equal the
    record and the words hold exactly the tokens, end marker and zero fill.
    """
    lasts = [word[1] for word in words if isinstance(word, tuple)]
    words = [word[0] if isinstance(word, tuple) else word for word in words]
    problems = []
    if lasts and lasts != [False] * (len(lasts) - 1) + [True]:
        problems.append("last flag not on the final word only")

    stream = bytearray(history)
    reader = TokenReader(words)
    try:
        token = reader.next_token()
        while not isinstance(token, Control):
            position = len(stream)
            if isinstance(token, Literal):
                stream.append(token.value)
            else:
                source = copy_source(position, token.displacement)
                if source < 0:
                    problems.append(f"copy at {position} refers to position {source}")
                    return CheckResult(False, problems)
                for step in range(token.length):
                    stream.append(stream[source + step])
            token = reader.next_token()
        if token.code != END_MARKER:
            problems.append(f"control code {token.code:03X}")
        if not reader.fill_is_zero():
            problems.append("fill bits not zero")
        if reader.word_index != len(words):
            problems.append(f"{len(words) - reader.word_index} words after the end marker")
    except OutOfWords:
        problems.append("no end marker")

    decoded = bytes(stream[len(history):])
    if decoded != bytes(record):
        same = next((i for i, pair in enumerate(zip(decoded, record)) if pair[0] != pair[1]),
                    min(len(decoded), len(record)))
        problems.append(f"decoded {len(decoded)} bytes, record {len(record)}, first difference at {same}")
    return CheckResult(not problems, problems)

# ============================================================================
# Record index ring
# ============================================================================

class IndexRing:
    """Record index SRAM with the INDEX_HEAD and INDEX_TAIL registers."""

    ENTRIES = 64

    def __init__(self):
        self.memory = [0] * 256
        self.head = 0
        self.tail = 0

    def write_entry(self, record, offset, length):
        base = 4 * (record % self.ENTRIES)
        self.memory[base:base + 4] = [offset & 0xFFFF, offset >> 16 & 0xFFFF,
                                      length & 0xFFFF, length >> 16 & 0xFFFF]

    def host_may_write(self, record):
        """Record j + 64 may replace record j once INDEX_TAIL has passed j."""
        return (record - self.tail) % 128 < self.ENTRIES

    def advance_head(self, count=1):
        self.head = (self.head + count) % 128

    def append(self):
        self.tail = 0

    def decoder_read(self, record):
        """The entry of replay record j, or None while the decoder waits at the head."""
        if record % 128 == self.head:
            return None
        base = 4 * (record % self.ENTRIES)
        words = self.memory[base:base + 4]
        self.tail = (self.tail + 1) % 128
        return words[0] | words[1] << 16, words[2] | words[3] << 16
