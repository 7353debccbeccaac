# ----------------------------------------------------------------------------
# encoder.py : compare rows, readiness and refill of one channel
# ----------------------------------------------------------------------------

from .tokens import ROWS, MAX_LENGTH, Literal, Copy, encode_tokens

SEGMENT_ROWS = 32
ALL_ROWS     = (1 << ROWS) - 1
SEGMENT_MASK = (1 << SEGMENT_ROWS) - 1


def lowest_row(rows):
    return (rows & -rows).bit_length() - 1


def rotate(rows):
    return (rows << 1 | rows >> (ROWS - 1)) & ALL_ROWS


class Encoder:
    def __init__(self):
        self.row_bytes = bytearray(ROWS)
        self.row_position = [None] * ROWS
        self.byte_rows = [0] * 256
        self.byte_rows[0] = ALL_ROWS
        self.refill_stop = "idle"
        self.access_point()

    # ========================================================================
    # Commands
    # ========================================================================

    def access_point(self):
        self._start(0)

    def append_start(self, replay_bytes, shadow, refill_delay=0):
        """Start encoding at position R with the rebuilt shadow history.

        Refill writes its first word in encoder cycle refill_delay, counted
        from the first byte after the append. Within a cycle the byte is
        compared first, then the encoder row and then the refill word are
        written, so the compare of cycle k sees refill words of cycles below k.
        """
        if len(shadow) != ROWS:
            raise ValueError("shadow must hold 1024 bytes")
        self._start(replay_bytes)
        self.replay_bytes = replay_bytes
        start_row = replay_bytes % ROWS
        self.append_segment = start_row // SEGMENT_ROWS
        self.append_low = start_row % SEGMENT_ROWS
        self.append_low_done = self.append_low == 0
        self.in_append_segment = True

        # refill words newest first, each word once
        self.shadow = bytes(shadow)
        self.refill_low = max(0, replay_bytes - ROWS)
        if replay_bytes == 0:
            self.refill_stop = "done"
            return
        first = (replay_bytes - 1) % ROWS // 4
        count = min(ROWS // 4, (replay_bytes - 1) // 4 - self.refill_low // 4 + 1)
        self.refill_words = [(first - step) % (ROWS // 4) for step in range(count)]
        self.refill_start = refill_delay
        self.refill_stop = None

    def abort(self):
        self._start(self.position)

    def _start(self, position):
        if self.refill_stop is None:
            self.refill_stop = "stopped"
        self.position = position
        self.cycle = 0
        self.ready = 0
        self.ready_rows = 0
        self.encoder_written = 0
        self.from_row_zero = False
        self.append_segment = None
        self.append_low = 0
        self.append_low_done = True
        self.in_append_segment = False
        self.replay_bytes = 0
        self.shadow = bytes(ROWS)
        self.refill_low = 0
        self.refill_words = []
        self.refill_next = 0
        self.refill_start = 0
        self.refill_rows = 0
        self.last_tokens = []

    # ========================================================================
    # Readiness
    # ========================================================================

    def valid_rows(self):
        rows = self.ready_rows
        segment, index = divmod(self.position % ROWS, SEGMENT_ROWS)
        low = self.append_low if self.in_append_segment else 0
        if index > low:
            rows |= ((1 << index) - (1 << low)) << SEGMENT_ROWS * segment
        if self.append_segment is not None and self.append_low_done:
            rows |= ((1 << self.append_low) - 1) << SEGMENT_ROWS * self.append_segment
        return rows

    def true_history_rows(self):
        rows = 0
        for row, position in enumerate(self.row_position):
            if position is not None and 0 <= position and self.position - ROWS <= position < self.position:
                rows |= 1 << row
        return rows

    def _set_ready(self, segment):
        self.ready |= 1 << segment
        self.ready_rows |= SEGMENT_MASK << SEGMENT_ROWS * segment

    @property
    def refill_running(self):
        return self.refill_stop is None

    # ========================================================================
    # Row writes
    # ========================================================================

    def _write_row(self, row, value, position):
        bit = 1 << row
        self.byte_rows[self.row_bytes[row]] &= ~bit
        self.byte_rows[value] |= bit
        self.row_bytes[row] = value
        self.row_position[row] = position

    def _encoder_write(self, value):
        row = self.position % ROWS
        self._write_row(row, value, self.position)
        self.encoder_written |= 1 << row
        segment, index = divmod(row, SEGMENT_ROWS)
        if index == 0:
            self.from_row_zero = True
        if index == SEGMENT_ROWS - 1:
            if self.from_row_zero:
                self._set_ready(segment)
            if self.in_append_segment:
                self.in_append_segment = False
                if self.append_low_done:
                    self._set_ready(segment)
        self.position += 1

    def _refill_cycle(self):
        if self.refill_stop is not None or self.cycle < self.refill_start:
            return
        word = self.refill_words[self.refill_next]
        rows = 0xF << 4 * word
        if (self.encoder_written & rows) == rows:
            self.refill_stop = "encoder"
            return

        # rows the encoder wrote since the append keep its byte
        newest = self.replay_bytes - 1
        for row in range(4 * word, 4 * word + 4):
            position = newest - (newest - row) % ROWS
            if position >= self.refill_low and not self.encoder_written >> row & 1:
                self._write_row(row, self.shadow[row], position)
                self.refill_rows |= 1 << row

        # lowest word of a segment
        if word % 8 == 0:
            segment = word // 8
            if segment != self.append_segment:
                self._set_ready(segment)
            else:
                self.append_low_done = True
                if not self.in_append_segment:
                    self._set_ready(segment)

        self.refill_next += 1
        if self.refill_next == len(self.refill_words):
            self.refill_stop = "done"
            if self.replay_bytes >= ROWS:
                self.append_low_done = True
                self._set_ready(self.append_segment)

    def idle(self, cycles):
        for _ in range(cycles):
            self._refill_cycle()
            self.cycle += 1

    # ========================================================================
    # Encoding
    # ========================================================================

    def record_tokens(self, record):
        if not record:
            raise ValueError("a record holds at least one byte")
        tokens = []
        length = 0
        match = 0
        first = 0
        for value in record:
            eq = self.byte_rows[value] & self.valid_rows()
            self._encoder_write(value)
            self._refill_cycle()
            self.cycle += 1

            extended = eq & rotate(match)
            if extended and 0 < length < MAX_LENGTH:
                length += 1
                match = extended
                continue
            if length:
                tokens.append(self._string_token(length, match, first))
            length = 1
            match = eq
            first = value

        tokens.append(self._string_token(length, match, first))
        self.last_tokens = tokens
        return tokens

    @staticmethod
    def _string_token(length, match, first):
        if length == 1:
            return Literal(first)
        return Copy(length, (lowest_row(match) - length + 1) % ROWS)

    def encode_record(self, record):
        words = encode_tokens(self.record_tokens(record))
        return [(word, index == len(words) - 1) for index, word in enumerate(words)]
