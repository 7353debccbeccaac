# ----------------------------------------------------------------------------
# channel.py : channel commands, states, errors and loss
# ----------------------------------------------------------------------------

from .tokens import ABORT_WORD
from .encoder import Encoder
from .decoder import Decoder

# ============================================================================
# Register codes
# ============================================================================

IDLE         = 0
ENCODE       = 1
REBUILD      = 2

ACCESS_POINT = 1 << 0
APPEND       = 1 << 1
ABORT        = 1 << 2

ERROR_BITS = {
    "LENGTH":              1 << 0,
    "BEFORE_ACCESS_POINT": 1 << 1,
    "BAD_CODE":            1 << 2,
    "OFFSET":              1 << 3,
    "FRAMING":             1 << 4,
    "COMMAND":             1 << 5,
}

IRQ_REBUILD_DONE = 1 << 0
IRQ_ERROR        = 1 << 1
IRQ_LOSS         = 1 << 2


class Channel:
    """One channel at the level of registers and whole records."""

    def __init__(self):
        self.encoder = Encoder()
        self.decoder = Decoder()
        self.fifos_empty = True
        self.loss = False
        self._clear_core()

    def _clear_core(self):
        self.state = IDLE
        self.pending = None
        self.record_open = False
        self.error = 0
        self.irq = 0
        self.index_count = 0
        self.replay_bytes = 0
        self.bytes_in = 0
        self.words_out = 0
        self.records = 0

    # ========================================================================
    # Commands
    # ========================================================================

    def command(self, bits):
        """Write COMMAND. Returns "accepted", "pending" or "refused"."""
        if bits not in (ACCESS_POINT, APPEND, ABORT) or self.pending is not None:
            return self._refuse()
        if bits != ABORT and self.state == REBUILD:
            return self._refuse()
        if self.state == ENCODE and self.record_open:
            self.pending = bits
            return "pending"
        self._carry_out(bits)
        return "accepted"

    def _refuse(self):
        self.error |= ERROR_BITS["COMMAND"]
        return "refused"

    def _carry_out(self, bits):
        self.encoder.abort()
        if bits == ABORT:
            self.state = IDLE
            return
        self.loss = False
        if bits == ACCESS_POINT:
            self.encoder.access_point()
            self.state = ENCODE
            return
        self.state = REBUILD
        if self.index_count == 0:
            self._rebuild_done(self.decoder.rebuild([], []), 0)

    # ========================================================================
    # Rebuild
    # ========================================================================

    def rebuild(self, words, index, refill_delay=0):
        index = list(index)
        if self.state != REBUILD:
            raise RuntimeError("no rebuild in progress")
        if len(index) != self.index_count:
            raise ValueError(f"INDEX_COUNT is {self.index_count}, index holds {len(index)}")
        result = self.decoder.rebuild(words, index)
        if result.ok:
            self._rebuild_done(result, refill_delay)
        else:
            self.error |= ERROR_BITS[result.error]
            self.irq |= IRQ_ERROR
            self.state = IDLE
        return result

    def _rebuild_done(self, result, refill_delay):
        self.replay_bytes = result.replay_bytes
        self.encoder.append_start(result.replay_bytes, result.shadow, refill_delay)
        self.irq |= IRQ_REBUILD_DONE
        self.state = ENCODE

    # ========================================================================
    # Records
    # ========================================================================

    def open_record(self):
        if self.state != ENCODE or self.record_open:
            raise RuntimeError("the record waits in the record FIFO")
        self.record_open = True

    def close_record(self, record):
        if not self.record_open:
            raise RuntimeError("no record open")
        words = self.encoder.encode_record(record)
        self.bytes_in += len(record)
        self.words_out += len(words)
        self.records += 1
        self.record_open = False
        if self.pending is not None:
            bits, self.pending = self.pending, None
            self._carry_out(bits)
        return words

    def encode(self, record):
        self.open_record()
        return self.close_record(record)

    def idle(self, cycles):
        self.encoder.idle(cycles)

    # ========================================================================
    # Resets and registers
    # ========================================================================

    def reset(self, domain, record_at_port=False, fifo_words=False):
        """Reset "core" or "buf" alone. Returns the abort word sent after the flush."""
        if domain not in ("core", "buf"):
            raise ValueError(f"unknown domain {domain}")
        lost = self.state != IDLE or self.record_open or record_at_port or fifo_words
        if domain == "core":
            self._clear_core()
        self.state = IDLE
        self.pending = None
        self.record_open = False
        self.encoder.abort()
        if lost:
            self.loss = True
            self.irq |= IRQ_LOSS
        return ABORT_WORD

    @property
    def position(self):
        return self.encoder.position

    def status(self):
        return (self.state
                | self.encoder.refill_running << 2
                | (self.pending is not None) << 3
                | self.loss << 4
                | self.record_open << 5
                | self.fifos_empty << 6)

    def clear_error(self, bits):
        self.error &= ~bits

    def clear_irq(self, bits):
        self.irq &= ~bits
