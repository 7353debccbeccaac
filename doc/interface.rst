.. ----------------------------------------------------------------------------
.. interface.rst : ports, formats and registers of aldc_dre
.. ----------------------------------------------------------------------------

=====================================
aldc_dre interface specification
=====================================

The block ``aldc_dre`` compresses record streams with ALDC at one byte per
clk_core cycle on each of ``CHANNELS`` channels (1 or 2, default 2), and
rebuilds a channel's history at an append point from the compressed records
written since the last access point. This document gives every port, data
format, register and ordering rule that a user or a testbench needs. The plan
(the specification) gives the architecture, clocks, memories, floorplan and
grid.

1 Ports
=======

Channel buses are packed vectors indexed by channel, so ``rec_data[32*c+31:32*c]``
and ``rec_valid[c]`` belong to channel c. Widths below are per channel.

The stream ports are listed in the following table.

============  =====  ======  ========  =====  ==================================================
Port          Width  Dir     Clock     Edge   Function
============  =====  ======  ========  =====  ==================================================
rec_valid     1      in      clk_buf   north  Record word offered
rec_ready     1      out     clk_buf   north  Record word taken when both are 1
rec_data      32     in      clk_buf   north  Record bytes, first byte in bits 31:24
rec_last      1      in      clk_buf   north  Last word of a record
rec_bytes     2      in      clk_buf   north  Valid bytes of the last word, minus one
rbd_valid     1      in      clk_buf   north  Rebuild word offered
rbd_ready     1      out     clk_buf   north  Rebuild word taken when both are 1
rbd_data      32     in      clk_buf   north  Compressed words of the records to replay
rbd_last      1      in      clk_buf   north  Last word of the replay stream of one append
cmp_valid     1      out     clk_buf   south  Compressed word offered
cmp_ready     1      in      clk_buf   south  Compressed word taken when both are 1
cmp_data      32     out     clk_buf   south  Compressed bits, first bit in bit 31
cmp_last      1      out     clk_buf   south  Last word of a compressed record
cmp_abort     1      out     clk_buf   south  With cmp_last, the record was cut by a reset
============  =====  ======  ========  =====  ==================================================

The shared ports are listed in the following table.

============  =====  ======  ========  =====  ==================================================
Port          Width  Dir     Clock     Edge   Function
============  =====  ======  ========  =====  ==================================================
clk_core      1      in                west   Core clock, 155 MHz
clk_buf       1      in                west   Buffer-manager clock, 133 MHz, asynchronous
rst_core_n    1      in                west   Core domain reset, active low, asynchronous
rst_buf_n     1      in                west   Buffer domain reset, active low, asynchronous
reg_req       1      in      clk_core  west   Register request, four-phase
reg_ack       1      out     clk_core  west   Register acknowledge
reg_wr        1      in      clk_core  west   1 for a write
reg_addr      16     in      clk_core  west   Byte address, bits 1:0 ignored
reg_wdata     32     in      clk_core  west   Write data
reg_rdata     32     out     clk_core  west   Read data, valid while reg_ack is 1
reg_irq       1      out     clk_core  west   Interrupt, level
scan_en       1      in                west   Scan shift enable
test_mode     1      in                west   Clock gates open, reset bypass
scan_in       16     in                west   Scan chain inputs
scan_out      16     out               west   Scan chain outputs
============  =====  ======  ========  =====  ==================================================

Every output is driven by a register next to its pin. Every data input is
captured by a register next to its pin, except ``cmp_ready``, which drives the
load enable of the ``cmp_*`` output register through a buffer. In functional
mode ``scan_en`` and ``test_mode`` must be 0.

1.1 Stream handshake
--------------------

A word moves when ``valid`` and ``ready`` are both 1 at a rising edge of
clk_buf. A source holds its word until it moves. The block may lower
``rec_ready`` or ``rbd_ready`` at any time and never takes a word while
``ready`` is 0. Its input FIFOs lower ready while room remains for the two words
that may already be in flight, so no word is lost at any pattern of
``valid``. The block keeps ``cmp_valid`` and the word stable until it moves, and
a ``cmp_ready`` of 0 for one cycle stops exactly one transfer.

The buffer manager serves ``rec_*`` and ``rbd_*`` independently and never holds
back a word of one port until the other port has taken a word.

1.2 Records
-----------

A record is a sequence of bytes carried in 32-bit words, the first byte in bits
31:24. Every word but the last carries four bytes. The last word has
``rec_last`` = 1 and ``rec_bytes`` = N - 1 for its N valid bytes, which are the
first N. A record holds at least one byte. ``rec_bytes`` is ignored on other
words.

A channel encodes one byte per clk_core cycle from records of 4 bytes or more,
as long as the record FIFO holds data and the output FIFO has room. A record
shorter than 4 bytes still takes a whole word at 133 MHz, so streams of such
records run below one byte per cycle. The sustained rate of 155 MB/s is stated
for records of 64 bytes or more.

2 Compressed format
===================

2.1 Tokens
----------

The tokens are those of Adaptive Lossless Data Compression (ECMA-222), packed
first bit first into 32-bit words from bit 31 down. A literal is a 0 flag and
the 8 bits of the byte, most significant first. A copy pointer is a 1 flag, a
matchcount field and a 10-bit displacement, most significant first.

The matchcount codes are listed in the following table.

=============  ==============  ===============
Match length   Code            Field bits
=============  ==============  ===============
2              00              2
3              01              2
4 to 7         10 xx           4
8 to 15        110 xxx         6
16 to 31       1110 xxxx       8
32 to 271      1111 xxxxxxxx   12
=============  ==============  ===============

The ``x`` bits hold the length minus the low end of its range. The twelve-bit
codes 1111 11110000 to 1111 11111111 (0xFF0 to 0xFFF) would mean lengths 272 to
287 and are control codes. They follow a 1 flag and carry no displacement.

===========  ============  ===============================================================
Code         Name          Meaning
===========  ============  ===============================================================
0xFFF        End marker    Ends a record. Zero bits follow up to the next 32-bit boundary
0xFFE        Abort code    Ends a record cut by a reset. Zero bits follow to the boundary
0xFF0-0xFFD  Reserved      Never sent. In a rebuild stream they are the error BAD_CODE
===========  ============  ===============================================================

A compressed record is its tokens, the end marker and the zero fill, and its
last word carries ``cmp_last``. A record of N bytes therefore takes at most
ceil((9 N + 13) / 32) words.

2.2 Positions and displacement
------------------------------

Bytes are numbered from 0 at the last access point across all records of the
dataset. Position n is stored in history row n mod 1024. A copy pointer of
length L that covers input positions n to n + L - 1 copies source positions s to
s + L - 1, with n - 1024 <= s < n, and its displacement is s mod 1024, the row of
the first source byte. A source range may overlap the copied bytes (s + L > n),
as in a run of one byte value.

When several source positions give the same match, the encoder takes the lowest
row index among the rows in which the match ends, so the displacement is
(p - L + 1) mod 1024 for that lowest end row p.

2.3 Encoding rule
-----------------

The encoder keeps a current string of L bytes and the set M of rows at which
that string ends in the history. For each byte b at position n, every row that
holds a true history byte is compared with b, giving eq. A row holds a true
history byte when it holds the byte of its position within the last 1024
positions since the access point (section 4 of the plan gives the readiness
rules). Then:

* ext is the set of rows i with eq[i] and i - 1 (mod 1024) in M.
* The string is extended (L = L + 1, M = ext) when ext is not empty, L is
  below 271 and b is not the first byte of a record.
* Otherwise the string ends. A string of L = 1 gives a literal of its byte, a
  string of L >= 2 gives a copy pointer from M's lowest row, and a new string
  starts with L = 1 and M = eq.
* After the last byte of a record the string ends, its token is sent, and the
  end marker follows. The next record starts with no string.

The history and positions carry across records. Only an access point or an
append resets them.

2.4 Rebuild stream
------------------

The replay stream of one append holds, in order, the compressed records written
since the last access point, each as the encoder wrote it. Its last word has
``rbd_last``. The record index (section 3.4) lists each record's start offset
in words from the start of the replay stream and its length in bytes. The
decoder skips words ahead of a record's offset.

Replay streams pair in order with accepted APPEND commands that have
INDEX_COUNT above 0, and words that arrive before their APPEND wait in the
rebuild FIFO for it. The buffer manager
must send every stream that an accepted APPEND owes, whole, even after an ABORT
or a rebuild error, since the decoder drops the rest of such a stream up to its
``rbd_last`` and holds the next rebuild until that drop has ended. After a reset
that sets LOSS, the buffer manager sends replay streams only for APPEND commands
given after the reset.

3 Registers
===========

3.1 Register port
-----------------

The register port is a four-phase handshake on clk_core. The host raises
``reg_req`` with ``reg_wr``, ``reg_addr`` and ``reg_wdata`` stable. The block
carries out the access exactly once and raises ``reg_ack``, with ``reg_rdata``
valid while ``reg_ack`` is 1. The host then lowers ``reg_req``, and the block
lowers ``reg_ack``. The block takes no new request until it has seen ``reg_req``
at 0 and lowered ``reg_ack``. An access to an unmapped address reads 0, writes
nothing and sets BUS_ERROR.UNMAPPED.

The register port does not acknowledge while either reset is active, or while
the FIFO flush that follows a reset (section 4) runs. A request that is pending
when a reset ends, or that rises in the first cycle after it, is acknowledged
once the flush is complete.

3.2 Global registers
--------------------

Global registers are listed in the following table. W1C bits are cleared by
writing 1. Bits outside the listed fields read 0 and ignore writes, and
COMMAND and BIST_CTRL read 0.

=======  ============  ====  ========================================================
Offset   Name          Type  Fields
=======  ============  ====  ========================================================
0x0000   ID            RO    0xA1DC0001
0x0004   CONFIG        RO    [1:0] CHANNELS
0x0008   IRQ_STATUS    W1C   [4c] REBUILD_DONE, [4c+1] ERROR, [4c+2] LOSS of channel c,
                             [16] BIST_DONE
0x000C   IRQ_ENABLE    RW    Same layout. ``reg_irq`` = OR of IRQ_STATUS & IRQ_ENABLE
0x0010   BIST_CTRL     W     [0] START
0x0014   BIST_STATUS   RO    [0] RUNNING, [1] DONE, [2] REFUSED, [3] PASS
0x0018   BIST_PASS     RO    [15:0] one bit per macro, 1 when its test passed
0x001C   BIST_FAIL     RO    [15:0] one bit per macro, 1 when its test failed
0x0020   WRITE_COUNT   RO    [31:0] write handshakes since reset, to any address
0x0024   BUS_ERROR     W1C   [0] INDEX_DURING_BIST, [1] UNMAPPED
=======  ============  ====  ========================================================

Macro numbers for BIST_PASS and BIST_FAIL are 8c + k for channel c, with k = 0
and 1 the record FIFO banks, 2 and 3 the rebuild FIFO banks, 4 and 5 the output
FIFO banks, 6 the shadow history and 7 the record index.

3.3 Channel registers
---------------------

Channel c has its registers at base 0x1000 * (c + 1). They are listed in the
following table.

=======  ============  ====  ========================================================
Offset   Name          Type  Fields
=======  ============  ====  ========================================================
0x000    COMMAND       W     [0] ACCESS_POINT, [1] APPEND, [2] ABORT
0x004    STATUS        RO    [1:0] STATE (0 IDLE, 1 ENCODE, 2 REBUILD),
                             [2] REFILL, [3] PENDING, [4] LOSS, [5] RECORD_OPEN,
                             [6] FIFOS_EMPTY
0x008    ERROR         W1C   [0] LENGTH, [1] BEFORE_ACCESS_POINT, [2] BAD_CODE,
                             [3] OFFSET, [4] FRAMING, [5] COMMAND
0x00C    REPLAY_BYTES  RO    R, the bytes replayed by the last rebuild
0x010    POSITION      RO    Position of the next byte to encode
0x014    BYTES_IN      RO    Bytes encoded since reset
0x018    WORDS_OUT     RO    Compressed words written since reset
0x01C    RECORDS       RO    Records completed since reset
0x020    INDEX_COUNT   RW    [15:0] records to replay at the next APPEND
0x024    INDEX_HEAD    RW    [6:0] index entries written by the host, modulo 128
0x028    INDEX_TAIL    RO    [6:0] index entries read by the decoder, modulo 128
0x400    INDEX         RW    256 words, offset 0x400 + 4 w for index word w, data [15:0]
=======  ============  ====  ========================================================

FIFOS_EMPTY, and LOSS where the clk_buf domain holds it, follow the clk_buf
side through synchronizers and may lag by up to 10 clk_buf cycles and 4
clk_core cycles, also when ACCESS_POINT or APPEND clears such a LOSS.

3.4 Record index
----------------

The record index is a single-port SRAM of 256 words of 16 bits. It holds 64
entries of four words, entry e at words 4e to 4e + 3: start offset [15:0],
start offset [31:16], length [15:0] and length [31:16]. The offset counts
words from the start of the replay stream and the length counts bytes, so a
record of 65,536 bytes or more is described.

The index is a ring. Replay record j uses entry j mod 64. The host writes
entries and then advances INDEX_HEAD. The decoder waits at record j while j
mod 128 equals INDEX_HEAD, and advances INDEX_TAIL as it finishes each entry's
reads. The host may overwrite entry j mod 64 with record j + 64 once INDEX_TAIL
has passed j, so a replay of more than 64 records is fed while it runs. An
APPEND sets INDEX_TAIL to 0, and the host sets INDEX_HEAD before it. The
decoder advances INDEX_TAIL when it has read an entry, before it decodes that
record, and the host may write record j while (j - INDEX_TAIL) mod 128 is below
64. The decoder reads at most one entry ahead of the record that it decodes,
and may begin the next record before it finds an error at a record's end
marker, so after an error INDEX_TAIL may count up to two entries past the one
in error.

3.5 Commands and states
-----------------------

A COMMAND write with no bit set does nothing, and bits 31:3 of COMMAND are
ignored. A channel is in one of three states. IDLE holds no valid history, and the
channel reads no record words, which wait in the record FIFO. ENCODE encodes
records, and REBUILD replays a rebuild stream. A channel leaves reset in IDLE.

The commands are listed in the following table. One bit is set in a COMMAND
write. A write with several bits, or a command that the state refuses, sets
ERROR.COMMAND and does nothing else. A command given in ENCODE while a record
is being encoded waits (STATUS.PENDING) until that record's end marker has been
written, and a second command while one waits is refused. A command is
PENDING from its acknowledge until it takes effect, also while it waits for
refill to stop or for a drop to end.

=============  ============  ========================================================
Command        Accepted in   Effect
=============  ============  ========================================================
ACCESS_POINT   IDLE, ENCODE  Position 0, every row masked, refill stopped, LOSS
                             cleared. State ENCODE
APPEND         IDLE, ENCODE  Refill stopped, then REBUILD from position 0 with an
                             empty shadow history and INDEX_TAIL 0. LOSS cleared
ABORT          any           REBUILD: the decoder stops and drops the replay stream
                             up to its ``rbd_last``, REPLAY_BYTES unchanged,
                             INDEX_TAIL the entries read. ENCODE: refill stopped.
                             Every row masked. State IDLE
=============  ============  ========================================================

A rebuild replays INDEX_COUNT records and then expects ``rbd_last`` on the last
word of the last record. The rebuild takes INDEX_COUNT when it starts. It ends with R = the bytes decoded, IRQ
REBUILD_DONE and state ENCODE, the next byte at position R, every row masked
and refill running. INDEX_COUNT = 0 gives R = 0 at once and reads no stream
word. An error ends a rebuild early: the decoder drops the replay stream up to
its ``rbd_last``, sets its ERROR bit and IRQ ERROR, and the state is IDLE.
An ABORT before the drop has reached ``rbd_last`` cancels the error report.

Any command, ABORT included, waits in ENCODE while a record is open. An
ERROR.COMMAND raises no interrupt. APPEND with INDEX_COUNT = 0 raises
REBUILD_DONE and enters ENCODE at position 0 with every row masked.

The rebuild errors are listed in the following table.

=====================  ====================================================================
Error                  Cause
=====================  ====================================================================
LENGTH                 A record decoded to a length other than its index entry's
BEFORE_ACCESS_POINT    A copy source lies before position 0
BAD_CODE               A reserved code or the abort code in the replay stream
OFFSET                 A record's offset lies behind the words already read
FRAMING                ``rbd_last`` before the last record ended, or missing at its end
=====================  ====================================================================

The first error in stream order is reported. BAD_CODE is raised at the code. LENGTH is raised at the
record's end marker, so an error found earlier in a record that is too long is
the one reported. FRAMING covers a stream that ends inside a record or before a record's
offset, and words after the last record. When one word shows both a wrong length
and a wrong ``rbd_last``, LENGTH and FRAMING are set together. The error bits are
set when the drop has reached the stream's last word.
Fill bits after the end marker are not checked. After an error REPLAY_BYTES
holds the bytes decoded up to it. After FRAMING it holds the bytes of every
complete token up to ``rbd_last``.

3.6 BIST
--------

BIST_CTRL.START runs March C- on all 16 macros. Port A writes and reads every
word, and port B of each two-port macro reads every word together with port A,
so a fault in the read path of either port fails the macro. BIST counts as
running from START until the clk_buf ports have reopened. A START while BIST
runs is ignored. It is refused, with BIST_STATUS.REFUSED and nothing else
changed, unless every channel is IDLE with no pending command and all its FIFOs
empty and no replay stream being dropped. An accepted START clears DONE,
REFUSED and PASS. While BIST runs, every stream port is closed (ready and valid
0), commands are refused, and an access to a record index window completes with
read data 0 and BUS_ERROR.INDEX_DURING_BIST, leaving the index unchanged. At
the end, BIST_PASS and BIST_FAIL hold the results, the FIFO pointers are reset,
every row is masked and IRQ BIST_DONE is raised. ``rst_core_n`` ends a BIST run
with no result, and ``rst_buf_n`` does not stop it.

4 Resets
========

Each domain has its own asynchronous active-low reset. A reset of one domain
alone has the following outcome at the ports.

* Every stream port closes: each ``*_ready`` and ``cmp_valid`` output is 0
  while either reset is active and until a flush of both FIFO sides, by request
  and acknowledge between the domains, has completed. No transfer is accepted
  while the logic behind a port is in reset.
* The domain that keeps running clears its FIFO sides synchronously. Every word
  in the FIFOs is lost. It sees the other domain's reset through a
  synchronizer, so a port may still take a word in the first three cycles of
  its clock after the other reset asserts. Such a word is lost with the rest
  and counted in LOSS, and a register access that had started may still be
  acknowledged.
* At each input port that had taken part of a record (or of a replay stream)
  without its last word, the words that follow are dropped up to and including
  the next ``rec_last`` (or ``rbd_last``). A port that stood at a record
  boundary drops nothing. After ``rst_buf_n`` the buffer manager starts again at
  the first word of a record or replay stream, and nothing is dropped.
* The first word sent on ``cmp_*`` after the flush is an abort word: the abort
  code at bits 31:19, zeros below, with ``cmp_last`` and ``cmp_abort`` at 1. It
  closes a record that the reset cut, and a formatter with no open record
  ignores it. It is sent after every flush, also after the first reset at power
  on.
* Each channel that was not IDLE, had a record open at a port or held a word
  in a FIFO sets its LOSS flag, kept in the domain that was not reset, and
  raises IRQ LOSS. Its state is IDLE and a pending command is dropped.
  ACCESS_POINT or APPEND clears LOSS. A channel that was IDLE with nothing in
  flight sets no LOSS. A replay stream still owed to an ended rebuild counts
  as in flight.
* LOSS is decided once in the domain that kept running, in its first cycle
  after it sees the other domain's flush request. It uses the channel state and
  the FIFO and port state as they stood in the last cycle before the reset,
  and any word that a port takes while the flush runs. A word that moved, or a
  command or rebuild that ended, within five cycles of the slower clock and
  four clk_core cycles before the reset may count either way. An abort word
  not yet taken counts as a word in a FIFO. Neither domain decides LOSS before
  its own flush after power on has ended.
* ``rst_core_n`` returns every register to 0, apart from ID and CONFIG, and a
  LOSS held in the clk_core domain is cleared with them. ``rst_buf_n`` alone
  leaves every register. The abort word is not counted in WORDS_OUT.

5 Ordering where requests meet
==============================

The outcomes where two requests can meet on one address or resource are listed
in the following table.

=========================================  ==================================================
Requests                                   Outcome
=========================================  ==================================================
Register access to the index window and    The decoder reads first. The register access
decoder read in one cycle                  completes one or more cycles later. A write to
                                           the entry that the decoder reads in that cycle is
                                           seen by the decoder only at a later read
Refill and decoder on the shadow history   Never together: a rebuild is held until refill
                                           has stopped, and refill starts after the last
                                           shadow write of the decoder has completed
Refill write and encoder write on one row  The encoder's write is kept. Refill never writes
                                           a row that the encoder wrote since the append
BIST start and stream traffic              BIST is refused unless all channels are idle and
                                           empty. Ports stay closed during BIST and one
                                           cycle after
COMMAND during a record                    Waits for the record's end marker (PENDING)
Two commands in one write, or a second     Refused with ERROR.COMMAND
command while one waits
APPEND while refill runs                   Refill stops, then the rebuild starts
Register access in the first cycle after   Acknowledged after the flush, carried out once
a reset ends
Writes to INDEX_HEAD and the decoder       Order free: the decoder sees the new head at the
waiting at the head                        latest two cycles after the write
Write of 1 to an IRQ_STATUS, ERROR or      The bit stays set
BUS_ERROR bit and the event that sets it,
in one cycle
=========================================  ==================================================
