.. ----------------------------------------------------------------------------
.. design_review.rst : faults found in the plan and their cover
.. ----------------------------------------------------------------------------

=====================================
aldc_dre design review
=====================================

1 Result
========

The plan was reviewed against the requirements alone, by working concrete
cases through it. Each row below is a fault that was shown with a failing case,
the fix that the specification now carries, and the test or run that covers
it. DR-1 to DR-11 come from the first review of the plan. DR-12 to DR-17 come
from a second review of the amended plan. A cover marked "open" has no test or
run yet.

The faults are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - A replay of 300 bytes, then an append. Refill copied shadow words beyond
       position 0 and marked their segments ready, so a copy pointer could
       refer to bytes that a reading drive never had.
     - high
     - A row matches only while it holds its true history byte. Refill stops
       at position 0 when R is below 1,024. Every segment is masked at an
       access point and an append. The decoder flags a copy from before the
       access point.
     - open
   * - DR-2
     - The decoder writes byte j on port A while a copy at distance 1,024 or 5
       reads the same word on port B. The kit model returns the old word,
       silicon is undefined.
     - high
     - Port B never reads a word in the cycle port A writes it. Sources in the
       word in progress or in flight are served from registers. The wrapper
       asserts the rule.
     - open
   * - DR-3
     - A 5-byte record followed by a 3-byte record. A 32-bit FIFO entry had no
       room for the framing bits, so records were joined.
     - high
     - Each stream FIFO is 256 x 64 over two macros, with the framing in bank 1.
     - open
   * - DR-4
     - ``cmp_ready`` registered at its pin loses or repeats a word after a
       one-cycle gap, and a registered ``reg_req`` repeats a write.
     - high
     - ``cmp_ready`` drives the output register's load enable. Input FIFOs
       keep room for two words in flight. The register port is four-phase.
     - open
   * - DR-5
     - ``rst_core_n`` alone in mid-record. The channel resumed on the record's
       tail, and nothing recorded the loss.
     - high
     - Synchronous flush by request and acknowledge, drop to the next last
       word, abort word, sticky LOSS, channel IDLE until a new access point or
       append.
     - open
   * - DR-6
     - An 8-byte appended record, then a new rebuild while refill still runs.
       Decoder and refill both need shadow port B.
     - high
     - Refill stops when a rebuild or abort starts, and the rebuild is held
       until it has stopped.
     - open
   * - DR-7
     - BIST started with words in the FIFOs. Port A kept writing after
       ``A_BIST_EN`` rose, and the pointers still counted erased words.
     - medium
     - BIST is refused unless every channel is idle and empty. clk_buf ports
       are stopped by request and acknowledge. Pointers reset and rows masked
       after BIST. Index access during BIST ends with an error bit.
     - open
   * - DR-8
     - A record of 65,536 bytes does not fit a 16-bit length, and 128 such
       records need 22-bit offsets.
     - medium
     - Four index words per entry (32-bit offset and length), 64 entries as a
       ring refilled during the replay.
     - open
   * - DR-9
     - A power average over the whole run lies about a tenth below the stated
       peak, and a rate over the whole run includes replay time.
     - medium
     - The workload appends on both channels together and marks the peak
       window. The rate counts encoding cycles only.
     - open
   * - DR-10
     - A macro turned by 90 degrees has its Metal4 supply stripes parallel to
       Metal5, and two turned macros do not fit the strip height.
     - medium
     - No macro is turned. The rebuild cluster is stacked. Metal5 straps of
       each net lie over each supply band.
     - open
   * - DR-11
     - 6.451 - 0.2 - 5.60 - 0.31 leaves 0.35 ns for an SRAM read, not 0.6, and
       BIST reads are not timed at all.
     - low
     - Read data is registered at the pin edge with the macro clocked early.
       The collar compares two cycles after the read.
     - open
   * - DR-12
     - A replay that ends at R = 2049 writes whole shadow words, so positions
       1025 to 1027 are replaced by stale bytes, and refill copies them.
     - high
     - The decoder writes each byte through the macro's bit mask and serves
       copies from registers only for bytes already decoded.
     - open
   * - DR-13
     - R = 1040. The thermometer over the append segment exposed rows 0 to 15,
       which still hold old bytes, before refill reached them.
     - high
     - In the append segment the thermometer starts at R mod 32, and the rows
       below become valid only when refill has written them.
     - open
   * - DR-14
     - The power window opened with every row masked, so its average lay well
       below the load of most rows toggling.
     - medium
     - Appends of R of 1,024 or more, and a window over the last 16 cycles in
       which both channels refill.
     - open
   * - DR-15
     - A reset while an input port stood at a record boundary dropped the next
       complete record.
     - medium
     - Each input port keeps an in-record flag and drops only the tail of a
       partly taken record. After ``rst_buf_n`` the buffer manager restarts at a
       record boundary.
     - open
   * - DR-16
     - After a reset cut a token across a word boundary, the abort code was
       read as the tail of a literal and a valid copy.
     - medium
     - ``cmp_abort`` marks the closing word, which is sent after every flush.
     - open
   * - DR-17
     - R = 4096 with no appended data: refill never met a stop event and held
       the next rebuild. R = 1001: refill stopped at its first word.
     - medium
     - Refill stops after min(R, 1,024) positions or at a word whose four rows
       the encoder has all written, and writes only the remaining rows of a
       partly written word.
     - open
