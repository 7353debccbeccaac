.. ----------------------------------------------------------------------------
.. plan.rst : aldc_dre specification and implementation plan
.. ----------------------------------------------------------------------------

=====================================
aldc_dre specification
=====================================

1 Design
========

``aldc_dre`` is the ALDC compression engine of an enterprise tape drive
controller, with append-point dictionary rebuild, in IHP SG13G2 at 155 MHz. It
holds ``CHANNELS`` compression channels (1 or 2, default 2) and shared logic.
Each channel compresses one dataset stream at one byte per clk_core cycle
(155 MB/s) against a 1,024-byte history held in flip-flop compare rows. At an
append point a channel replays the compressed records written since the last
access point through a decoder into a shadow history SRAM, then copies that
history into its compare rows while it already encodes the appended record.

The block is one flat level of about 120,000 synthesized cells (120,426 at
the first full synthesis, against a planned 110,000) with 16 SRAM macros, in a
strip four times as long as it is high. Channel 0 takes the west half and
channel 1 the east half. Ports, data formats and registers are given in the
interface specification, which is part of this specification.

2 Clocks, modes and resets
==========================

The clocks are listed in the following table.

==========  ==========  ==================  ================  ====================
Clock       Port        Functional (func)   Shift (shift)     Uncertainty (hold / setup)
==========  ==========  ==================  ================  ====================
clk_core    clk_core    6.451 ns, 155 MHz   40 ns, 25 MHz     0.05 / 0.20 ns
clk_buf     clk_buf     7.518 ns, 133 MHz   40 ns, 25 MHz     0.05 / 0.23 ns
==========  ==========  ==================  ================  ====================

clk_buf is asynchronous to clk_core. Data crosses only through the two-port
SRAMs with Gray-coded pointers behind two-flop synchronizers, plus single-bit
levels and toggles through two-flop synchronizers and the reset synchronizers.
The constraints bound each crossing by ``set_max_delay -ignore_clock_latency``
of one clk_core period (6.451 ns) with ``set_false_path -hold``, and use no
clock groups. In shift mode the test controller drives both clock ports at
25 MHz with ``scan_en`` and ``test_mode`` at 1. Every chain stays in one clock
domain, so no lockup latch is needed.

Either clock may run slower than rated, provided that no period of one clock
exceeds 1.5 times a period of the other, since the flush after a reset relies
on it.

The clock trees of the final layout are listed in the following table, from
the clock-tree report of run r39 (``make clock-report``) with extracted wires
and the 5% late derate. Insertion delays are in ns from the clock port to the
flip-flops' clock pins, and skew is the latest minus the earliest arrival over
every flip-flop of the clock.

========  ======  ==========  =================  =====  =======  =====  ======
Clock     Corner  Flip-flops  Insertion delay    Skew   Buffers  Gates  Levels
                              (min, mean, max)
========  ======  ==========  =================  =====  =======  =====  ======
clk_core  slow    26,957      2.560 2.673 3.014  0.454  4,683    2,212  12-16
clk_core  fast    26,957      1.167 1.206 1.441  0.274  4,683    2,212  12-16
clk_buf   slow    932         2.286 2.408 2.667  0.382  287      20     11-13
clk_buf   fast    932         1.086 1.143 1.320  0.235  287      20     11-13
========  ======  ==========  =================  =====  =======  =====  ======

The SRAM clock pins lead on purpose (section 4). After the tree is built, each
macro clock pin is moved up its own branch, through buffers only, until it is
at least 0.4 ns ahead of the earliest register of its clock that its read data
reaches. A port whose read data reaches no register of its own clock, the
clk_buf write port of each record and rebuild FIFO bank, is moved 0.4 ns ahead
of its own balanced arrival instead. The lead on the final layout is listed in
the following table, as the register arrival minus the macro pin's arrival, in
ns at the slow and fast corners.

========  ==================================  ===========  ===========
Clock     Macro ports and registers           Slow         Fast
========  ==================================  ===========  ===========
clk_core  Read ports, earliest capture        0.36 - 0.75  0.15 - 0.35
clk_buf   Read ports, earliest capture        0.49 - 0.65  0.21 - 0.25
clk_core  Write and index ports, launch       0.42 - 0.77  0.15 - 0.33
clk_buf   Write and read ports, launch        0.34 - 1.31  0.13 - 0.55
========  ==================================  ===========  ===========

Every read port but one leads its earliest capture register by at least the
0.4 ns that the read paths need at the slow corner. Port B of bank 1 of
channel 0's rebuild FIFO leads its earliest one by 0.36 ns and their mean by
0.53 ns, and its read paths met setup at sign-off in run r39. The lead is
bounded by the tree itself, since a pin moves only up its own branch. The
clk_buf write ports of the record and rebuild FIFOs lead their launch
registers by 0.43 to 1.31 ns at the slow corner, more than the 0.4 ns aimed
at, because their move is judged against the pin's own arrival and not
against these registers. That lead is taken from write paths that have a
whole clk_buf period less the macro's setup, and every path met timing at
sign-off in run r39. The clk_buf read ports' address registers lead by 0.34
ns at the least (port B of bank 1 of channel 0's output FIFO).

Each domain has its own active-low reset, asserted asynchronously and released
through a reset synchronizer in its domain. In test mode the synchronizer
outputs are replaced by the reset port. The domain that keeps running never
resets running logic asynchronously. It learns of the other domain's reset by a
request that crosses a synchronizer, and clears its FIFO sides synchronously.

After a domain leaves reset it requests a flush from the other domain and keeps
its ports closed until the other domain acknowledges. The other domain closes
its ports, clears its FIFO sides and its Gray pointers, acknowledges, and
reopens its ports once the request falls. The FIFO pointers have no
asynchronous reset. The domain that was reset keeps its pointers until it sees
the acknowledge and then clears them, so that both sides are at 0 before
either reopens and the running domain never sees a pointer move under it,
within the clock ratio given above. Both domains reset together at power on run
the same exchange. The outcome at the ports of a reset of one domain
alone is given in section 4 of the interface specification.

3 Channel
=========

Each channel contains the units listed in the following table.

=====================  =========================================================================
Unit                   Function
=====================  =========================================================================
Byte feed              Reads record words from the record FIFO and gives one byte a cycle
Match array            1,024 rows: byte, row clock gate, registered compare (eq), match flag
Match control          Any-match reduction, restart, length 1 to 271, record start and end
Readiness              32-segment bitmap, encoder thermometer and append-segment mask
Position encoder       Pipelined lowest-index encoder from the match vector to 10 bits
Token packer           Literals, copy pointers, end marker, packing into 32-bit words
Rebuild decoder        ALDC decoder at one byte a cycle into the shadow history
Refill                 Shadow history into the rows, four bytes a cycle, newest first
Channel control        States, commands, errors, counters, index ring
FIFOs                  Record, rebuild and output FIFOs, 256 x 64 over two-port SRAMs
Stream ports           clk_buf side of each stream: registers, drop after reset, abort word
=====================  =========================================================================

3.1 Match pipeline
------------------

A byte passes four stages. The byte feed registers it with its record flags.
The broadcast stage registers it into 32 segment copies, one per 32 rows. The
compare stage compares every row with its segment copy, masks the result with
the row's readiness and registers it as ``eq``, and writes the byte into the row
at the write pointer. The compare uses the row's old byte. The match stage
closes the recurrence

::

    ext[i]   = eq[i] & match[i-1]
    any      = OR over all i of ext[i]
    restart  = !any | length == 271 | record start | flush
    match[i] = ext[i] | (eq[i] & restart)

in one cycle, with i - 1 taken modulo 1,024. ``length`` and the record flags
are registers, so only the OR tree and the restart broadcast lie in the loop.
The position encoder registers a lowest-index encoding of the match vector
every cycle, so that a string that ends has its end row p available a cycle
later, and the displacement is (p - length + 1) mod 1,024.

Bytes that the feed does not supply leave bubbles that travel with a valid
bit. The array updates ``eq`` and ``match`` only for a valid byte. In the cycle
after a record's last byte, the match stage ends the string whether or not a
byte is present (flush), so a record closes without waiting for the next one
and no cycle is lost between records. At most one string token and one end
marker, 36 bits, are sent in a cycle, and the token packer absorbs them at that
rate.

The byte feed stops when the output FIFO's free space falls to the words that
the pipeline can still produce, so the pipeline itself never stalls.

3.2 Readiness
-------------

A row takes part in matching only while it holds its true history byte: the
byte of the position that it stands for, within the last 1,024 positions since
the access point. The row's mask is

::

    valid[r] = ready[s]
             | (s == encoder segment  & low <= j < write pointer mod 32)
             | (s == append segment  & append_low_done & j < R mod 32)

for row r in segment s = r / 32 at index j = r mod 32. ``low`` is R mod 32 while
the encoder is in the append segment after an append, and 0 otherwise.

* An access point clears every ``ready`` bit and starts the encoder at row 0.
* An append clears every ``ready`` bit and starts the encoder at row R mod 1024.
  The append segment is R mod 1024 / 32. Its rows below R mod 32 belong to
  refill, and ``append_low_done`` is 1 at once when R mod 32 is 0.
* When the encoder writes row 31 of a segment, that segment becomes ready if
  the encoder wrote it from row 0. The append segment becomes ready once the
  encoder has left it and refill has written its rows below R mod 32.
* When refill writes the lowest word of a segment other than the append
  segment, that segment becomes ready. Writing the lowest word of the append
  segment sets ``append_low_done``.
* When refill finishes with R of 1,024 or more, every row holds true history
  and the append segment becomes ready.

3.3 Append point
----------------

At an append the host writes the record index and INDEX_COUNT, and writes
APPEND. The decoder reads entry by entry from the record index, skips rebuild
words up to each record's offset, decodes the record at one byte a cycle,
checks its length and flags a copy whose source lies before position 0.

The decoder writes each decoded byte into the shadow history at word
(position mod 1024) / 4, byte lane position mod 4, through the macro's bit mask,
so that the other bytes of the word keep their older positions. It gathers the
bytes of the word in progress in a register with a valid bit per byte. A copy
whose source position lies in the word in progress or in a word whose write is
still in flight is served from registers. Any other source is read from the
SRAM. Port B never reads a word in the cycle port A writes it, and the SRAM
wrapper asserts that rule.

When the replay of R bytes ends, the encoder starts with its write pointer at R
mod 1024 and every row masked. Refill starts once the last shadow write has
completed. It copies positions R - 1 down to max(0, R - 1024), newest first,
one shadow word a cycle into the four rows of that word. In each word it writes
only rows whose position is in that range and that the encoder has not written
since the append, so in a partly written word only the remaining rows are
written. Refill stops at the first of these events:

* it has copied every position in the range;
* the next word's four rows have all been written by the encoder;
* a new rebuild or an abort starts.

A new rebuild is held until refill has stopped.

Refill visits each shadow word once, going down from word ((R - 1) mod 1024) / 4,
and writes all of that word's rows that are in range on that visit. With R of
1,024 or more and R mod 4 not 0, the first word therefore holds both the newest
and the oldest positions of the range. The number of words is min(256,
(R - 1) / 4 - max(0, R - 1024) / 4 + 1). The second stop event is tested before
a word is written, so a word that the encoder has written only in part is still
written in its remaining rows.

Within one cycle the compare sees the rows and masks as they stood before the
cycle. The encoder then writes its row and refill writes its word, leaving out
the encoder's row. A change of readiness takes effect from the next byte.

The test of rows that the encoder has written, and every readiness change that
refill makes, take effect at the refill write, not at its shadow read. When
refill stops, the shadow reads that it has in flight are dropped with no row
write and no readiness change. An access point, an abort and the end of BIST
also clear the append segment and its ``append_low_done``. Refill's last write
lands at most 260 cycles after the append. It is the accepted APPEND that stops
refill, after which the rebuild starts.

Refill's late rows can lie above the write pointer in the encoder's current
segment. They hold true history but stay masked until the encoder overwrites
them, because that segment becomes ready only when the encoder leaves it.

The tokens of an appended record depend on how far refill has come when each
byte is compared, so they follow the cycle timing of the channel. Every one of
them still decodes, from the access point, to the record's bytes.

4 Memories
==========

Each channel has eight macros, sixteen in all. Every SRAM sits behind a wrapper
that ties ``A_DLY`` and ``B_DLY`` to 1 and brings out the BIST ports.

==========================  =================================  ==========================  ================
Instance                    Macro                              Port A                      Port B
==========================  =================================  ==========================  ================
Record FIFO, banks 0, 1     RM_IHPSG13_2P_256x32_c2_bm_bist    write, clk_buf              read, clk_core
Rebuild FIFO, banks 0, 1    RM_IHPSG13_2P_256x32_c2_bm_bist    write, clk_buf              read, clk_core
Output FIFO, banks 0, 1     RM_IHPSG13_2P_256x32_c2_bm_bist    write, clk_core             read, clk_buf
Shadow history              RM_IHPSG13_2P_256x32_c2_bm_bist    write, clk_core             read, clk_core
Record index                RM_IHPSG13_1P_256x16_c2_bm_bist    read and write, clk_core
==========================  =================================  ==========================  ================

A stream FIFO is 256 entries of 64 bits over its two macros side by side. Bank
0 holds the data word and bank 1 the framing bits (``last``, and for records
the byte count, for output words ``abort``), so that framing crosses the clock
domains in the SRAM with its word. Bank 1's other bits are written as zero.

Read data leaves the two-port macro 5.25 to 5.33 ns after its clock at the slow
corner. With 5% derate (5.60 ns), 0.2 ns of uncertainty and the 0.31 ns setup
of a scan flip-flop, about 0.35 ns of a clk_core period remains. Every read
port therefore drives a register placed against the macro's pin edge with no
logic before it, and the macro clock pins are taken from an earlier point of
the tree than their capture registers.

5 Test
======

Full scan uses muxed scan flip-flops in 16 chains, 14 on clk_core and 2 on
clk_buf, stitched by placement after the first global placement. ``scan_en``
selects the shift path, and ``test_mode`` forces every clock gate open and hands
the reset port to the reset pins. Clock gates are ``sg13g2_slgcp_1`` behind a
wrapper, one for each history row and one for each other register group with
an enable.

The memory BIST is RTL in the shared logic. One controller on clk_core runs
March C- through the macros' BIST ports, with ``*_BIST_CLK`` taken from clk_core
through a clock gate that also clocks the collar beside each macro. The collar
generates address and data, writes and reads every word through port A, and
reads every word through port B of a two-port macro together with port A, so
that the read path of each port is tested. It registers the outputs of both
ports at every BIST clock edge and compares the capture taken two edges after
the read, one cycle later. Reads come every second cycle and the macro holds
its read data until the next read, so that capture holds the read's word. The
macro's Liberty has no arc from its BIST clock, so static timing sees a BIST
read only from the port's own clock. The constraints bound that data path to
one clk_core period with ``-ignore_clock_latency``, which leaves the second
period for the BIST clock's arrival at the macro against its collar. Before
``*_BIST_EN`` rises, each clk_buf port is stopped by request and acknowledge
across the synchronizers, and it stays stopped until one cycle after
``*_BIST_EN`` falls.

BIST control and results cross the strip through register stages, so that no
BIST path spans more than about a quarter of the die in one cycle. Each channel
registers the enable and start on their way to its collars and every collar's
done and fail on the way back, and each collar registers start once more beside
its macro. The enable passes two stages with no reset, so that after
``rst_core_n``, which stops the collars at once, it falls two clk_core edges
later and never next to an access. At the macro the BIST clock starts two clean
cycles after ``*_BIST_EN`` rises and stops five cycles before it falls. The
controller waits six cycles in its run state before it reads done, since the
stages delay it.

The register block reads a channel register one cycle after the request,
because each channel registers its selected read word every cycle. Counters of
32 bits are split into two halves, with the upper half counting on a registered
carry from the lower.

6 Verification
==============

The Python reference model in ``model/`` encodes and decodes ALDC bit for bit
by the rules of section 2 of the interface specification, and models append
points, refill and readiness. For a stream that starts at an access point the
model's tokens are exactly the block's. For an appended record the bench
decodes the block's output from the access point and checks it against the
record.

The self-checking testbench is written from this specification. Its runs are
listed in ``tb/`` and in the design review table. The sustained workload runs
both channels on low-entropy data, appends on both channels together, and
prints ``FIGURE encode_mbps``, ``FIGURE peak_start_ns`` and ``FIGURE
peak_end_ns``.

7 Floorplan
===========

The outline is set from the area of the synthesized netlist at 58% starting
utilization of standard cells and macros over the core, in a strip four times
as long as it is high. The netlist of the frozen RTL holds 2.353 mm2 of
standard cells and 1.404 mm2 of macros, so the core needs
(2.353 + 1.404) / 0.58 = 6.478 mm2. At an aspect of 4 its height is 1272.6 um,
or 337 rows of 3.78 um (1273.86 um), and its width four times that, 10,616
sites of 0.48 um. The die adds a margin of 16 sites at each side and 2 rows at
top and bottom. The core width is then rounded up to 10,618 sites
(5096.64 um), so that the die width is a multiple of 12 um and the tap
positions at odd tenths of it fall on the manufacturing grid.

The RTL is frozen at commit ``6892ca9``, and the outline is fixed at the
following figures, which the floorplan script sets as rows and sites and the
floorplan check compares. The locked sign-off limits bound the die area to
within 1% of 6.589 mm2, and the project's configuration bounds the die width
and height as goals of its own.

========================  ==============================================
Item                      Frozen value
========================  ==============================================
Die                       5112.00 x 1288.98 um (6.589 mm2, aspect 3.97)
Core                      5096.64 x 1273.86 um (6.492 mm2)
Rows                      337 of 10,618 sites
Utilization at floorplan  57.87%
========================  ==============================================

A change of the RTL after the freeze needs a reason from a report, a review or
a failing test. One that moves the synthesized area by more than 1% also needs
a new outline, derived in the same way.

Channel 0 takes the west half and channel 1 the east half, mirrored. The macro
placement of each half is listed in the following table. No macro is turned by
90 degrees.

=========================  ==========================  =================================
Macros                     Place                       Pins face
=========================  ==========================  =================================
Record FIFO, banks 0, 1    North edge, side by side    South, to the byte feed
Output FIFO, banks 0, 1    South edge, mirrored        North, to the token packer
Rebuild FIFO, shadow,      Stacked at the outer end,   Rebuild banks face each other
record index               flush with the north edge   across the decoder
=========================  ==========================  =================================

Every macro has a halo of 7.68 um (16 sites) across and 7.56 um (2 rows) up.
Bands of 10 rows along the north and south edges hold the stream port
registers. Each stream's pins are centred on the gap between its two FIFO
banks, which took global-route overflow from 301 to 36 tracks (run r7). The
register port, clocks, resets and test pins lie on the west edge. Since
release 1.0 the floorplan places every signal pin where the abstract of that
release puts it, so that a later layout drops into the chip in its place.

The match array of each channel, the 1,024 rows with their clock gates, is
fenced during global placement to a block of 1759 by 858 um between the FIFO
rows, at about 75% density, with the match control and the root of the
any-match tree in a 110 um fence at its centre. The loop length is twice the
array's radius, so the block is kept compact. The restart broadcast is a
placed tree of at most eight loads a buffer from that root. The fences are
dropped before timing repair, so that repair buffers are legalized where they
are needed. Every register that captures SRAM read data is placed against its
macro's pin edge before global placement, at most 22 um from its pin, and the
reset synchronizers and the register port's input and output registers sit
beside their pins. Each functional output is driven by a buf_8 that repairs
keep, so that its delay stays close to linear in the chip's load and the
timing model's load table holds between its points.

8 Power grid
============

Supply enters only at five taps per rail. Tap k (k = 0 to 4) lies at x = (2k +
1) / 10 of the die width, where the chip's TopMetal2 VDD strap (10 um west of
x) and VSS strap (10 um east of x) land on block TopMetal1 straps of 10 um of
their own net. The drop analysis feeds each rail at 130 points, every 50 um
along those straps, and nowhere else. TopMetal2 is left to the chip.

The grid layers are listed in the following table.

=============  ===========  =============================================================
Layer          Width        Use
=============  ===========  =============================================================
Metal1         0.44 um      Followpins on every row
Metal5         2 um         One pair in 6 rows over the core (18% of the tracks), so that
                            the restart broadcast and the row writes keep the rest
Metal5         8 um         Over each macro's VDD!, VDDARRAY! and VSS! bands (about 30%
                            over the macro rows)
TopMetal1      10 um        The ten tap straps, joined to Metal5 only
TopMetal1      4 um         A pair every twentieth of the die width, and one down each gap
                            between two macros of a row, joined to Metal1 and Metal5
TopMetal1      4 um         A pair one pitch either side of each inner tap, joined to Metal1
                            and Metal5, not pins, built after the clock tree
=============  ===========  =============================================================

The straps are sized by hand at 1.25 times the peak window's power. The peak
is 243 mW (run r14), so the sizing load is 304 mW, or 253 mA per rail at
1.2 V. Each of the five taps feeds a fifth of the strip, 51 mA, and half of
it (25 mA) flows each way along the strip, falling to zero 511 um from the
tap. Metal5 carries it east and west. With 56 straps of 2 um of each net
across the core height, a strap carries 0.45 mA next to a tap, 0.23 mA/um
against 1.4 mA/um at 70% of the LEF limit. Its resistance over 511 um is
0.103 x 511 / 2 = 26 ohm, and with a current that falls linearly the drop
along it is 0.45 mA x 26 ohm / 2 = 5.9 mV, or 0.49% of 1.2 V, against the
1.6% that the peak allows. A 10 um TopMetal1 tap strap carries 51 mA at most,
0.34 of the 15 mA/um limit and 0.49 of the 10.5 mA/um allowance at 70% of it.

The followpins run parallel to Metal5 and carry a share of the same current
wherever the two ends of a rail piece meet straps at different drops. Beside
the taps that share overloaded Metal1 (1.025 of the limit in run r14 with one
Metal5 pair in 20 rows, and 0.708 in run r15 with one pair in 6 rows). The
tap straps therefore join Metal5 only, and the rails are fed from the regular
straps (run r16).

A rail piece between two straps also feeds the cells on it from both ends,
about half of their current from each. Beside the three inner taps, which
feed four fifths of the load, the rail segments just outward of the first
regular straps carry both currents at their largest, and the worst Metal1
piece of every release lay on one of them. In run r36 one such segment, east
of tap 1, held 19 match and equal flip-flops of channel 0, and its rail
reached 0.728 of the limit, of which its own cells gave 0.38 and the tap's
share 0.35. A TopMetal1 pair in the middle of each of these six segments,
one pitch from the tap, halves them. The pairs are not pins, since the chip
reaches the block at the taps alone. They are built at the start of global
routing, after the clock tree, since the routability-driven placement reads
the routing capacity that their via stacks take: built with the grid, they
gave a new placement with 1,751 more buffers and delay cells (run r37).
pdngen then also joins the rails to the tap straps, so the flow removes the
via stacks and pads that it puts on the rails under them. In run r39 the
worst Metal1 piece, on the same rail as in r36, stands at 0.570 of the limit
and the worst tap drop at 0.760% at 1.25 times the peak.

Runs r16 and r18, before the pairs beside the inner taps, and run r39, the
layout of release 1.3, give the following figures at the peak window, from
the sign-off drop analysis and the project's current-density script at 1.25
times the peak.

==========================  ================  ================  ===========
Figure                      r16 and r18       r39               Limit
==========================  ================  ================  ===========
Power                       240.3 mW          244.73 mW         -
Static drop, VDD            0.62% (7.5 mV)    0.61% (7.30 mV)   1.6%
Static drop, VSS            0.65% (7.8 mV)    0.59% (7.12 mV)   1.6%
Current density, Metal1     0.643             0.570             0.70
Current density, Metal5     0.314             0.286             0.70
Current density, vias       0.133 (TopVia1)   0.114 (TopVia1)   0.70
==========================  ================  ================  ===========

The taps do not share the load evenly as the sizing assumed. In run r23
taps 1 and 3, around the match arrays, carry 68 to 74 mA at 1.25 times the
peak and the end taps 24 to 26 mA, measured at the feed points of the drop
analysis. A tap strap at 74 mA stands at 0.027 of its limit and its TopVia1
stack at 0.088, so the even-share sizing holds with a wide margin. The
figures of each tap are in section 4 of the integration notes.

The power figure leaves out glitch power and rests on the macros' typical
Liberty, so it and the figures derived from it are estimates.

9 Timing closure
================

Every stage from the clock tree on repairs at the slow, typical and fast
corners with a 5% derate on cells and nets and the uncertainties of section 2.
The flow extracts wires at the rules' nominal capacitance, while sign-off
takes 1.12 times it at the slow corner and 0.88 times it at the fast corner.
Each repair therefore keeps the margin listed in the following table.

=======================  ==========  ==========  =================================================
Stage                    Setup       Hold        Reason
=======================  ==========  ==========  =================================================
Clock tree               0           0.10 ns     Hold into the SRAM pins needs it, and placement
                                                 estimates read fast hold about 0.02 ns better
                                                 than sign-off
Global route             0.30 ns     0.10 ns     A weak gate's 400 um net read 0.32 ns later at
                                                 sign-off than in the flow
ECO on extracted wires   0.40 ns     0.05 ns     A nand4_1 on 100 fF read 0.33 ns later at
                                                 sign-off than in the flow (run r16)
=======================  ==========  ==========  =================================================

Capacitance and slew are repaired in the ECO stage with 15% in hand. The
Liberty limit of 300 fF then stands at 255 fF in the flow, which is 286 fF
at sign-off, below the limit with room for the difference between the two
extractions. Without it two nets read 301 and 316 fF at sign-off (run r17).
With these margins run r18 signed off at +0.171 ns setup and +0.093 ns hold,
against +0.359 ns and +0.092 ns in the flow. Since run r21 the ECO stage
repairs on wires extracted with the metal fill of section 10, in two passes,
the second on the routed wires. Run r23 signed off at +0.376 ns setup and
+0.084 ns hold, against +0.440 ns and +0.096 ns in the flow with the fill.

10 Metal fill
=============

The kit's density rules ask for 35% to 60% of each of Metal1 to Metal5 over
the chip and at least 25% of each in any window of 800 by 800 um, and for 25%
to 70% of TopMetal1 and TopMetal2. Routed, the block holds 15.5% of Metal2 and
5.7% of TopMetal1 (run r18), so a fill stage after the ECO stage adds floating
fill on Metal1 to TopMetal1. On Metal1 to Metal5 it tries thirteen
rectangles in turn, from 5 by 5 um down to 4 by 1 um, each within the kit's
filler limits of 1 um to 5 um a side and of at least 4 um2. The narrow ones
of 1.2 to 1.6 um fit the gaps between routed wires, which a 2 um shape with
its spaces misses. TopMetal1 takes 10 by 5 and 5 by 5 um. The fill keeps the
kit's minimum filler spaces, 0.42 um (3 um on TopMetal1), to other fill, to
metal and to the outline, so that a neighbour's metal at the abutting edge
meets the rule. TopMetal2 belongs to the chip and gets no fill.

The densities over the die are listed in the following table, from the kit's
density rules on the GDS of runs r18 (routed), r21 (three fill shapes) and
r23 (the present fill).

==========  ===========  ===========  ===========  ==============
Layer       Routed       r21          r23          Global limits
==========  ===========  ===========  ===========  ==============
Activ       -            -            36.54%       35% to 55%
GatPoly     -            -            21.13%       15% or more
Metal1      30.72%       44.00%       44.64%       35% to 60%
Metal2      15.51%       34.14%       37.49%       35% to 60%
Metal3      21.35%       34.66%       36.47%       35% to 60%
Metal4      17.76%       41.34%       44.99%       35% to 60%
Metal5      27.63%       49.89%       52.86%       35% to 60%
TopMetal1   5.65%        46.10%       46.10%       25% to 70%
TopMetal2   0.00%        0.00%        0.00%        25% to 70%
==========  ===========  ===========  ===========  ==============

In run r23 every global rule of Activ, GatPoly and Metal1 to TopMetal1 is
met, and every window of 800 by 800 um meets the window rules of Metal1 to
Metal5 (25% to 75%) and of Activ. No slit rule is broken. With only 5 by 2,
2 by 2 and 4 by 1 um shapes (run r21), Metal2 and Metal3 stayed 0.86 and 0.34
points under the global minimum. TopMetal2 is the chip's to fill, and its
global item is open in ``signoff/pending``.

The flow's extraction counts the fill as grounded metal, and the sign-off
extraction leaves it out. The SPEF of the hand-off views holds no node of the
fill, so each wire's capacitance to the fill is written as capacitance to
ground (run r23). Fill took 0.16 ns from the clk_core paths at the
slow corner in the flow (run r19, +0.445 to +0.281 ns), with the worst path
ending at a match row's byte-compare register. The ECO stage therefore
extracts the routed wires with the fill in place and repairs them to its
margin of section 9. It takes the fill out again before any net is rerouted,
and the fill stage puts it back. Run r23 ends at +0.440 ns in the flow with
the fill.

11 Power and area recovery
==========================

Release 1.0 (run r23) spends 240.36 mW in the peak window at the typical
corner and holds 34,089 buffers and delay cells, 11.3% of the cell area and
34.9% of the peak power. Most of them were added by the flow's stock steps
rather than planned. This section sets out where that power and area go,
what each change of release 1.1 removes, and what it must not cost.

11.1 Where the buffers go
-------------------------

The buffers of run r23 by the step that made them are listed in the following
table (``make buffer-report``), with a one-off trace of the final nets for the
trees that they form.

==========================  =======  ========  ==========================================
Tree or step                Cells    Power mW  Note
==========================  =======  ========  ==========================================
Clock trunks, both clocks   1,491    32.5      Ungated, toggle every cycle
Clock leaves behind gates   5,392    9.8       4,027 buf_4 leaves drive 4 flip-flops each
Byte broadcast              6,441    34.3      Synthesis and fanout repair, 12.6 a bit
scan_en                     5,101    small     Slew repair, static in both modes
Hold cells                  3,292    0.7       2,344 end only at scan data pins
Restart broadcast           295      0.1       Planned tree since run r04
Other repair and synthesis  12,077   about 6   Logic cones, ports, setup repair
==========================  =======  ========  ==========================================

The scan flip-flops themselves take 93 mW, of which the compare-row
``equal`` and ``match`` registers take 52 mW, and the compare XOR gates
22 mW. These follow from the architecture and are outside this release.

11.2 Tree floors
----------------

Liberty's fanout limit of 8 binds every tree: clock, scan enable, byte
broadcast and restart. Each buffer takes one pin of its driver and gives 8,
so a driver with 8 free pins reaches n sinks with no fewer than
ceil((n - 8) / 7) buffers. A tree balanced in levels needs more, f(n) =
ceil(n/8) + f(ceil(n/8)) for n above 8, about n/8 + n/64 + n/512. A driver
that keeps other loads has less room at the top. Both counts, the count of
run r23 and the planned count are listed in the following table.

=============================  =======  =====  ========  =======  ====================
Tree                           Sinks    Bound  Balanced  r23      Planned
=============================  =======  =====  ========  =======  ====================
clk_core trunk, ungated        8,602    1,228  1,231     1,260    about 1,260
clk_buf trunk                  468      66     67        231      about 230
Row byte gates (2,060 gates)   8 each   0      0         4,061    2,060, one leaf each
Other gated branches (172)     1-846    -      869       1,331    as built
scan_en                        27,405   3,914  3,916     5,101    3,920
Byte broadcast (512 bits)      64 each  4,096  4,608     6,441    4,608
Restart broadcast, a channel   1,028    146    149       147      147
=============================  =======  =====  ========  =======  ====================

The trunk counts take the clock gates as sinks besides the ungated
flip-flops. The bound of the other gated branches was not worked out. The
byte broadcast's balanced count keeps one pin of each register for the next
scan input and one for the inverter. The leaf behind each row byte gate is the flow's choice, not a
floor: an ``sg13g2_slgcp_1`` drives its eight flip-flops at about 100 ps at
the typical corner, inside the 150 ps that sign-off allows, but above the
tree builder's leaf aim of 92 ps, and a leaf lets the builder balance the
gate's delay against the rest of the tree. A byte register keeps the next
flip-flop's scan input on its own output, so it drives one buffer that feeds
eight leaves, and nine buffers a bit is the balanced count there. The
clk_core and clk_buf trunks lie above their bounds because the 5 mm strip
needs repeaters along its length. Their level count (12 to 16) is what that
length and the fanout limit give with leaves aimed at 92 ps, and it is kept.

11.3 Changes
------------

The changes are made in the order below and each is judged at the clock-tree
or placement stage with ``make clock-report`` and ``make buffer-report``.

1. Clock leaves behind the clock gates. After the tree is built, the leaves
   of each clock gate that drives 8 sinks or fewer through leaves alone are
   merged into one buf_4 placed at the centre of its sinks. This reaches the
   row byte gates and a few gates on clk_buf. Expected saving 2,000 buffers
   and under 0.5 mW, since these leaves toggle only when their row is
   written. The buffers that the early SRAM clock step leaves without a load
   are deleted in that step.
2. Scan order by clock leaf. After the trees exist, each chain keeps its
   flip-flops and is walked again leaf by leaf, so that neighbours share a
   leaf and their shift paths see no skew. The 16 chains stay pure by clock
   domain and keep their lengths, and no chain ends in a synchronizer's first
   stage. Expected saving most of the 2,344 hold cells at scan data pins,
   under 0.5 mW.
3. scan_en tree. Three levels of the restart tree's method (groups of 8 by
   halving the box, a buffer at each group's centre) cover the 27,405 scan
   enable pins from buf_2 leaves, and fanout repair joins their 54 roots to
   the port. The tree keeps its sizes through the repairs. Expected saving
   about 1,200 buffers and no power, since scan_en is static in both modes.
4. Byte broadcast tree. Each segment's byte register drives one buffer that
   feeds eight leaves of eight loads each, placed from the loads' places.
   Loads that take the byte inverted get it from an inverter beside the
   register. Expected saving about 1,800 buffers and the internal power of
   those buffers, about 3 mW. The switching of the 32,768 loads stays. No
   RTL change is needed for this.
5. Power recovery by sizing at global route, after setup repair and before
   hold repair, on the slack above the 0.3 ns margin of section 9. The clock
   trees and the planned trees are kept from it, and the ECO's margins are
   unchanged. Expected saving 1 to 3 mW. In run r28 the setup slack at that
   point was still -0.122 ns and the recovery changed no cell, so it is not
   in the flow.

Changes 1 to 5 together are expected to save under 8 mW, against the 19.4 mW
that the power target needs. The rest needs a smaller clock tree than the
leaf aim of 92 ps gives, or a change of the RTL (section 11.4).

11.4 Limits on the changes
--------------------------

The changes must keep the following, each measured on the final layout.

* Skew of clk_core at the slow corner no worse than 0.288 ns (run r23), and
  of clk_buf and of both clocks at the fast corner no worse than in run r23.
* Every SRAM read port leads its earliest capture flip-flop by at least
  0.4 ns at the slow corner (section 2).
* Hold met on the scan paths in shift mode at every corner, and setup of the
  match loop met with the margins of section 9.
* Clock slew at the typical corner under 150 ps on every register clock
  pin.
* The same outline, pins, tap straps and grid as release 1.0, checked by
  ``scripts/compare_abstracts.py`` against the PIN and supply sections of the
  release 1.0 abstract.

The targets of release 1.1 are a peak-window power of at most 221 mW (8% below
run r23) and at most 27,000 buffers and delay cells (21% below), with every
bar of release 1.0 kept. The flip-flops, the compare XOR gates, the SRAMs and
the load of the byte broadcast took 164 mW in run r24, which no change of
the buffering reaches. The runs of the recovery and their figures are in
``runs/r24_recovery.rst``, and release 1.1, the layout of run r27, in
``runs/release_1.1.rst``. Release 1.1 meets the buffer target (26,784) and
misses the power target (243.71 mW), the clk_core skew (0.431 ns) and the
clk_buf SRAM read lead (0.396 ns), each after three attempts.
