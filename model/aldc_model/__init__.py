# ----------------------------------------------------------------------------
# __init__.py : ALDC reference model of aldc_dre
# ----------------------------------------------------------------------------

from .tokens import (ROWS, MAX_LENGTH, END_MARKER, ABORT_CODE, RESERVED, ABORT_WORD,
                     Literal, Copy, Control, OutOfWords, TokenReader, WordPacker,
                     encode_tokens, decode_tokens, decode_records, expand, copy_source,
                     max_words, token_bits)
from .encoder import Encoder
from .decoder import (ERRORS, Decoder, RebuildResult, CheckResult, check_record,
                      IndexRing)
from .channel import (Channel, IDLE, ENCODE, REBUILD, ACCESS_POINT, APPEND, ABORT,
                      ERROR_BITS, IRQ_REBUILD_DONE, IRQ_ERROR, IRQ_LOSS)
