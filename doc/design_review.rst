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
from a second review of the amended plan, DR-18 to DR-23 from the Murphi models,
DR-24 and DR-25 from the testbench, and DR-26 from the scan bench. DR-27 to
DR-35 come from a review of the power and area recovery of section 11 of the
plan, made before its flow changes. DR-36 to DR-40 are faults of the RTL of
release 1.1, shown by tests from the specification and by a review of the
BIST against the RTL. Every row names the test or run that
covers it.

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
     - Bench ``+test=append`` (R = 0, 1, 3, 100, 300, 1023, 1024) and ``+test=long`` (R = 2049, 5000); refill Murphi model; model tests
   * - DR-2
     - The decoder writes byte j on port A while a copy at distance 1,024 or 5
       reads the same word on port B. The kit model returns the old word,
       silicon is undefined.
     - high
     - Port B never reads a word in the cycle port A writes it. Sources in the
       word in progress or in flight are served from registers. The wrapper
       asserts the rule.
     - Bench ``+test=long`` (runs, periods 1 to 8 and 1024); wrapper assertion and X-on-collision SRAM model in every run
   * - DR-3
     - A 5-byte record followed by a 3-byte record. A 32-bit FIFO entry had no
       room for the framing bits, so records were joined.
     - high
     - Each stream FIFO is 256 x 64 over two macros, with the framing in bank 1.
     - Bench ``+test=framing``
   * - DR-4
     - ``cmp_ready`` registered at its pin loses or repeats a word after a
       one-cycle gap, and a registered ``reg_req`` repeats a write.
     - high
     - ``cmp_ready`` drives the output register's load enable. Input FIFOs
       keep room for two words in flight. The register port is four-phase.
     - Bench ``+test=framing`` (ready gaps) and ``+test=registers`` (WRITE_COUNT)
   * - DR-5
     - ``rst_core_n`` alone in mid-record. The channel resumed on the record's
       tail, and nothing recorded the loss.
     - high
     - Synchronous flush by request and acknowledge, drop to the next last
       word, abort word, sticky LOSS, channel IDLE until a new access point or
       append.
     - Bench ``+test=reset_core`` and ``+test=reset_buf``
   * - DR-6
     - An 8-byte appended record, then a new rebuild while refill still runs.
       Decoder and refill both need shadow port B.
     - high
     - Refill stops when a rebuild or abort starts, and the rebuild is held
       until it has stopped.
     - Bench ``+test=append``; command Murphi model
   * - DR-7
     - BIST started with words in the FIFOs. Port A kept writing after
       ``A_BIST_EN`` rose, and the pointers still counted erased words.
     - medium
     - BIST is refused unless every channel is idle and empty. clk_buf ports
       are stopped by request and acknowledge. Pointers reset and rows masked
       after BIST. Index access during BIST ends with an error bit.
     - Bench ``+test=bist``; planted stuck bit ``tests/faults/bist_stuck_bit.patch``
   * - DR-8
     - A record of 65,536 bytes does not fit a 16-bit length, and 128 such
       records need 22-bit offsets.
     - medium
     - Four index words per entry (32-bit offset and length), 64 entries as a
       ring refilled during the replay.
     - Bench ``+test=long`` (65,536-byte record, 72 records through the ring)
   * - DR-9
     - A power average over the whole run lies about a tenth below the stated
       peak, and a rate over the whole run includes replay time.
     - medium
     - The workload appends on both channels together and marks the peak
       window. The rate counts encoding cycles only.
     - Bench ``+test=workload``
   * - DR-10
     - A macro turned by 90 degrees has its Metal4 supply stripes parallel to
       Metal5, and two turned macros do not fit the strip height.
     - medium
     - No macro is turned. The rebuild cluster is stacked. Metal5 straps of
       each net lie over each supply band.
     - ``scripts/check_floorplan.py``; sign-off macros and grid on run r12 (pass)
   * - DR-11
     - 6.451 - 0.2 - 5.60 - 0.31 leaves 0.35 ns for an SRAM read, not 0.6, and
       BIST reads are not timed at all.
     - low
     - Read data is registered at the pin edge with the macro clocked early.
       The collar captures the macro outputs two cycles after the read, with
       no read in between, and the constraints bound that data path to one
       clk_core period.
     - Runs r11 and r12: every SRAM read +0.526 ns or more after routing.
       BIST reads: the collar's assertion in every BIST run, the fault check
       ``bist_slow_read`` and sign-off slack of run r35 (DR-40)
   * - DR-12
     - A replay that ends at R = 2049 writes whole shadow words, so positions
       1025 to 1027 are replaced by stale bytes, and refill copies them.
     - high
     - The decoder writes each byte through the macro's bit mask and serves
       copies from registers only for bytes already decoded.
     - Bench ``+test=long`` (R = 2049); model test
   * - DR-13
     - R = 1040. The thermometer over the append segment exposed rows 0 to 15,
       which still hold old bytes, before refill reached them.
     - high
     - In the append segment the thermometer starts at R mod 32, and the rows
       below become valid only when refill has written them.
     - Bench ``+test=long`` (R = 1040) and ``+test=append`` (stale-byte bait)
   * - DR-14
     - The power window opened with every row masked, so its average lay well
       below the load of most rows toggling.
     - medium
     - Appends of R of 1,024 or more, and a window over the last 16 cycles in
       which both channels refill.
     - Bench ``+test=workload`` peak window
   * - DR-15
     - A reset while an input port stood at a record boundary dropped the next
       complete record.
     - medium
     - Each input port keeps an in-record flag and drops only the tail of a
       partly taken record. After ``rst_buf_n`` the buffer manager restarts at a
       record boundary.
     - Bench ``+test=reset_core`` and ``+test=reset_buf`` at a record boundary
   * - DR-16
     - After a reset cut a token across a word boundary, the abort code was
       read as the tail of a literal and a valid copy.
     - medium
     - ``cmp_abort`` marks the closing word, which is sent after every flush.
     - Bench ``+test=reset_core`` and ``+test=reset_buf`` (abort word, ``cmp_abort``)
   * - DR-17
     - R = 4096 with no appended data: refill never met a stop event and held
       the next rebuild. R = 1001: refill stopped at its first word.
     - medium
     - Refill stops after min(R, 1,024) positions or at a word whose four rows
       the encoder has all written, and writes only the remaining rows of a
       partly written word.
     - Bench ``+test=append`` (R = 4096 with nothing appended, R = 1001 with records waiting)
   * - DR-18
     - Model check: an access point left ``append_low_done`` set, so rows of an
       old append segment stayed valid.
     - high
     - An access point, an abort and the end of BIST clear the append segment.
       The RTL already did so.
     - Refill Murphi model; bench ``+test=stale`` (R = 300 segment after
       ACCESS_POINT, ABORT and BIST)
   * - DR-19
     - Model check: refill reads in flight landed after refill stopped and
       marked a segment ready with stale rows.
     - high
     - Stopping refill drops its reads in flight. The RTL already did so.
     - Refill Murphi model; bench ``+test=stale`` (refill stopped 0 to 5 and
       30 to 37 cycles after REBUILD_DONE, three ways)
   * - DR-20
     - Model check: BIST checked for traffic before the ports had stopped, and
       a second START saw a stale acknowledge.
     - medium
     - Stop, then check, then refuse and reopen. START is refused while the
       acknowledge is seen. Both are in the RTL.
     - Command Murphi model; bench ``+test=bist``
   * - DR-21
     - Model check: an APPEND after ABORT or an error met a decoder still
       dropping the old stream, and an owed stream outlived a reset.
     - medium
     - The rebuild waits for the drop. Replay streams pair in order with
       accepted APPENDs, and the buffer manager sends owed streams whole.
     - Command Murphi model; bench ``+test=errors``
   * - DR-22
     - Model check: a reset of one domain moved the FIFO Gray pointers under
       the running domain, which read a word never written.
     - high
     - Pointers have no asynchronous reset and are cleared by the flush
       exchange.
     - Command Murphi model; bench ``+test=reset_core`` and ``+test=reset_buf``
   * - DR-23
     - Model check: LOSS was decided from a lagging copy of the channel state,
       so an ACCESS_POINT followed at once by ``rst_core_n`` set no LOSS.
     - medium
     - State held through the reset, LOSS decided once after the flush request.
     - Command Murphi model; bench ``+test=reset_core`` (``rst_core_n`` 0 to 3
       clk_core edges after the ACCESS_POINT acknowledge)
   * - DR-24
     - The running domain sees the other domain's reset through a
       synchronizer, so its ports can take words for up to three clk_buf
       cycles after ``rst_core_n`` asserts. The requirement that no port accepts
       a transfer while the logic behind it is in reset is met only after that
       window.
     - medium
     - None without an asynchronous clear of running logic, which the plan
       forbids. Words taken in the window are counted in LOSS.
     - Bench ``+test=reset_core``, which failed while the ports closed one edge
       late, and passes since the pin registers take the close level directly
   * - DR-25
     - With the kit's gate-level clock-gate model, whose latch is a primitive,
       the 2,232 gated row clocks made the RTL simulate at about 1,000
       clk_core cycles a second, and the ten bench runs took about 117 s
       against the 40 s budget.
     - low
     - None needed in the design. The sign-off bench uses a clock-gate model
       built from the Liberty, with which the ten runs take 23 s.
     - Bench run of the sign-off command (90 s with the build)
   * - DR-26
     - The registers that drive the macros' ``*_BIST_EN`` pins lie in the scan
       chains, so in shift mode the enables toggle with the shifted pattern
       and break the macro's rule of no access in the cycle around a change.
     - low
     - None in the frozen RTL. Scan test neither keeps nor reads the macros'
       contents, and a wrong access in shift can only change those contents.
       Capture of SRAM read data is unknown to pattern generation either way
       and must be masked there. Holding the macro controls with ``scan_en``
       would be the fix if a later test reads the macros after shift. The
       scan bench holds the enables at 0 to keep its own models quiet.
     - Scan shift bench ``tb/aldc_scan_tb.sv`` (shift through all 16 chains
       passes with the enables held)
   * - DR-27
     - The recovery plan gives no power estimate per change. Merging the row
       leaves, ordering the scan chains and the scan_en tree remove cells that
       toggle rarely or never, and together save under 1.5 mW of the 19.4 mW
       that the 221 mW target needs.
     - high
     - Section 11.3 now states the expected power of each change. The target
       stays as the owner set it and is listed as open.
     - Runs r24 and r26 (243.68 and 245.93 mW, ``runs/r24_recovery.rst``)
   * - DR-28
     - The buffer target of 27,000 is met only if most of the 2,344 hold cells
       at scan data pins go: with the planned trees alone the count is about
       29,000.
     - medium
     - Scan order by clock leaf is part of the plan, and the hold cells are
       counted by class in the buffer report.
     - Run r24 (1,502 hold repair cells, 26,612 in all)
   * - DR-29
     - The floor formula f(n) = n/8 + n/64 + ... is the count of a balanced
       tree, not a lower bound. A driver of 8 pins with buffers of fanout 8
       needs only ceil((n - 8) / 7) buffers, 146 for a restart tree of 1,028
       loads and 3,914 for scan_en.
     - low
     - Section 11.2 gives the lower bound and the balanced count apart.
     - Section 11.2 against the buffer report of run r24
   * - DR-30
     - The plan says the clock gate cannot drive its eight flip-flops within
       the clock slew limit, but an ``sg13g2_slgcp_1`` drives them at about
       100 ps at the typical corner, inside the 150 ps that sign-off allows.
       The floor of one leaf per row gate is the flow's 92 ps aim.
     - low
     - Section 11.2 names the leaf behind a row gate as a choice of the flow,
       kept because its delay is balanced by the tree builder.
     - Clock report of run r24 (levels and slews of the row leaves)
   * - DR-31
     - The changes are judged at the clock-tree or placement stage, but the
       clock report and the buffer report read the final layout and the power
       of a sign-off run of the same layout, so a stage judgement needs the
       whole flow and a power run.
     - medium
     - Every run of the recovery runs to the fill stage and gets a power run
       of its own.
     - Runs r24 to r26, each with ``--only power,slack,electrical``
   * - DR-32
     - The floorplan check follows the chains in the placed DEF, while the
       scan order by clock leaf changes them at the clock-tree stage. A chain
       that the reorder ends in a synchronizer's first stage, or joins across
       clock domains, would pass the check.
     - medium
     - The reorder keeps each chain's flip-flops and its clock domain, and
       never moves a synchronizer's first stage to a chain's end.
       ``make scan-check`` on the final netlist must pass.
     - ``make scan-check`` on the final netlist of run r27, release 1.1 (16
       of 16 chains, 0 mismatches), and the crossings check of its whole
       sign-off run (``runs/release_1.1.rst``)
   * - DR-33
     - The drop-in check compares only the abstract. A new clock tree moves the
       insertion delay and the port arcs of the timing models, so a chip
       timed with the models of release 1.0 is not timed right with the block
       of release 1.1.
     - medium
     - The integration notes state that the timing models and constraints of
       release 1.1 replace those of release 1.0, and the chip is timed again.
     - Hand-off check of run r26 (``runs/r24_recovery.rst``, section 4) and
       of release 1.1 (``runs/release_1.1.rst``); section 11 of the
       integration notes
   * - DR-34
     - The merge of leaves in the script reaches every clock gate with up to 8
       sinks, on clk_buf too, not only the row byte gates of the plan. The
       skew limit names only clk_core at the slow corner.
     - low
     - Section 11.3 names every gate with 8 sinks or fewer, and section 11.4
       bounds the skew of both clocks at the slow and fast corners.
     - Clock reports of runs r24, r26 and r27 at the slow and fast corners;
       release 1.1 (r27) misses the bounds on clk_core at both corners and
       on clk_buf at the slow corner, listed open
   * - DR-35
     - Power recovery by sizing is not specified. Run after the ECO's first
       pass it would give away the margin that the second pass needs, and
       it must not reach the clock trees or the planned trees.
     - medium
     - Section 11.3 places the recovery at global route, after setup repair
       and before hold repair, with the 0.3 ns margin, and keeps the trees'
       nets from it.
     - Runs r26 and r28 (at global route, with setup still failing there,
       the recovery changed no cell)
   * - DR-36
     - ABORT of a rebuild whose replay stream has stopped half way, then
       ACCESS_POINT. The command waited for the decoder to drop the rest of
       the stream, while the record that the buffer manager offered filled
       the record FIFO, so a buffer manager that sends the stream's rest
       after its record waited for ever.
     - high
     - Only APPEND waits for a drop. ACCESS_POINT takes effect at once, and
       the channel encodes while the decoder drops the old stream.
     - Bench ``+test=access_drop``
   * - DR-37
     - rst_buf_n alone on an IDLE channel after a rebuild cleared POSITION and
       INDEX_TAIL, because every flush reset the engine that holds them, and
       cleared a LOSS that the clk_buf side held after rst_core_n.
     - low
     - POSITION and INDEX_TAIL take the channel reset alone. The clk_core side
       takes over a LOSS that the clk_buf side holds.
     - Bench ``+test=reset_buf_keep``
   * - DR-38
     - rst_core_n during March C-. BIST_EN was cleared with the reset, between
       two BIST clock edges right after an access, against the macros' rule of
       no access in the cycle before or after a BIST_EN change.
     - low
     - BIST_EN passes two stages with no reset and falls two clk_core edges
       after the reset has stopped the collars.
     - Bench ``+test=bist_reset``
   * - DR-39
     - BIST tested port A only. A stuck bit or an address fault in the read
       path of port B, the read port of every FIFO and of the shadow history,
       gave BIST_PASS 0xFFFF.
     - medium
     - The collar reads every word through port B as well, through the B_BIST
       pins, and captures and compares both outputs.
     - Fault check ``bist_port_b_stuck_bit`` (``+test=bist_result``)
   * - DR-40
     - The collar captured BIST read data one cycle after the read, on a path
       that no check timed, with 0.34 ns left at the slow corner before wire
       and skew.
     - medium
     - The collar captures the read two cycles after it (DR-11), and the
       constraints bound that path from the port clocks to one period.
     - Fault check ``bist_slow_read`` (``+test=bist_result``); sign-off slack
       of run r35
