.. ----------------------------------------------------------------------------
.. integration.rst : integration notes for the chip team
.. ----------------------------------------------------------------------------

=====================================
aldc_dre integration notes
=====================================

1 Design
========

``aldc_dre`` is the ALDC compression engine of an enterprise tape drive
controller in IHP SG13G2. Two channels each compress one record stream at one
byte per clk_core cycle (155 MHz) and rebuild their history at an append
point. The block is one flat level of 152,190 cells and 16 SRAM macros in a
strip of 5112.00 by 1288.98 um. It was signed off in run r23 in its
functional and shift modes at the slow, typical and fast corners. Ports, data
formats and registers are given in the aldc_dre interface specification, and
the architecture in the aldc_dre specification.

The block is handed over as an abstract, a netlist, timing models and
parasitics at three corners, constraints for each mode and a GDS, all of the
final layout of run r23 (section 10). The chip supplies it through ten
TopMetal1 tap straps, routes over it on TopMetal2 alone and fills TopMetal2.
Figures in these notes come from run r23 (release 1.0) unless another run
is named. Section 11 gives the figures of release 1.1 (run r27) that differ.

2 Outline and abstract
======================

The outline is listed in the following table. The origin is the lower left
corner of the die, with x running east and y north.

==================  ================================================================
Item                Value (run r23)
==================  ================================================================
Die                 5112.00 x 1288.98 um (6.589 mm2, aspect 3.97)
Core                5096.64 x 1273.86 um, from (7.68, 7.56) to (5104.32, 1281.42) um
Rows                337 rows of 10,618 sites of 0.48 x 3.78 um
Utilization         57.87% at the floorplan, 68.6% at sign-off
Macros              14 RM_IHPSG13_2P_256x32_c2_bm_bist, 2 RM_IHPSG13_1P_256x16_c2_bm_bist
Signal wiring       Metal2 to Metal5
Supply grid         Metal1, Metal5 and TopMetal1
Metal fill          Metal1 to TopMetal1
==================  ================================================================

The abstract is written with ``write_abstract_lef -bloat_occupied_layers``,
which closes every layer that the block uses over the whole die. Its
obstructions cover the die on Metal1, Metal2, Metal3, Metal4, Metal5 and
TopMetal1, and TopVia2 and TopMetal2 stay open. The chip therefore routes
across the block on TopMetal2 only and reaches the block's supply by TopVia2
on the tap straps of section 4. The signal pins lie at the die edge and are
reached from outside the outline. Each pin carries its antenna areas for the
chip's antenna check.

TopMetal2 is the chip's layer, for routing and for density. The block holds
none of it, and the kit's global rule TM2.c (at least 25% of TopMetal2) reads
0% on the block alone. The rule is met at the chip, whose TopMetal2 straps,
wiring and fill must bring the whole chip to 25% or more. The ten supply
straps of section 4 cover 1.96% of the block's area, and TopMetal2 fill may be
placed over the rest of it. The other global density rules and the windows of
800 by 800 um pass on the block with the block's fill, as recorded in section
4 of "r22 and r23: fill shapes for the global density".

The block's fill keeps 0.42 um from the outline on Metal1 to Metal5 and 3 um on
TopMetal1, the kit's filler spaces, so that a neighbour's metal at an
abutting edge meets the rules. TopMetal2 over the block is not in the block's
extraction. The TopMetal1 straps and fill (46.10% of TopMetal1) lie between it
and the block's signal wiring.

3 Pins
======

The block has 338 signal pins, 214 inputs and 124 outputs, on the north, south
and west edges, and none on the east edge. Each is a rectangle 0.20 um wide
along the edge and 0.72 um deep into the die, against the edge. Positions are
pin centres along the edge, from the layout of run r23. The bits of a bus are
not in index order along the edge, and the abstract gives the position of each
bit. Channel c takes slice c of each packed bus (``rec_data[32c+31:32c]``,
``rec_bytes[2c+1:2c]``, ``rec_valid[c]``), as in section 1 of the aldc_dre
interface specification.

The north edge (y = 1288.98 um) holds the record and rebuild streams of both
channels on Metal4, at a pitch of 2.40 um or more, as listed in the following
table.

=================  ===  ======  ==================  =========  =======
Port               Dir  Layer   Position x (um)     Channel    Stream
=================  ===  ======  ==================  =========  =======
rbd_data[31:0]     in   Metal4  711.84 to 786.24    0          Rebuild
rbd_ready[0]       out  Metal4  788.64              0          Rebuild
rbd_last[0]        in   Metal4  791.04              0          Rebuild
rbd_valid[0]       in   Metal4  793.44              0          Rebuild
rec_data[31:0]     in   Metal4  1453.44 to 1535.04  0          Record
rec_ready[0]       out  Metal4  1513.44             0          Record
rec_valid[0]       in   Metal4  1518.24             0          Record
rec_last[0]        in   Metal4  1532.64             0          Record
rec_bytes[1:0]     in   Metal4  1664.64 to 1691.04  0          Record
rec_bytes[3:2]     in   Metal4  3411.84 to 3428.64  1          Record
rec_last[1]        in   Metal4  3447.84             1          Record
rec_valid[1]       in   Metal4  3452.64             1          Record
rec_ready[1]       out  Metal4  3469.44             1          Record
rec_data[63:32]    in   Metal4  3546.24 to 3659.04  1          Record
rbd_valid[1]       in   Metal4  4295.04             1          Rebuild
rbd_ready[1]       out  Metal4  4321.44             1          Rebuild
rbd_last[1]        in   Metal4  4323.84             1          Rebuild
rbd_data[63:32]    in   Metal4  4326.24 to 4400.64  1          Rebuild
=================  ===  ======  ==================  =========  =======

The south edge (y = 0) holds the compressed stream of both channels on Metal4,
at a pitch of 2.40 um or more, as listed in the following table.

=================  ===  ======  ==================  =========
Port               Dir  Layer   Position x (um)     Channel
=================  ===  ======  ==================  =========
cmp_data[31:0]     out  Metal4  1453.44 to 1566.24  0
cmp_last[0]        out  Metal4  1547.04             0
cmp_abort[0]       out  Metal4  1549.44             0
cmp_valid[0]       out  Metal4  1561.44             0
cmp_ready[0]       in   Metal4  1568.64             0
cmp_valid[1]       out  Metal4  3354.24             1
cmp_ready[1]       in   Metal4  3517.44             1
cmp_last[1]        out  Metal4  3558.24             1
cmp_abort[1]       out  Metal4  3582.24             1
cmp_data[63:32]    out  Metal4  3584.64 to 3659.04  1
=================  ===  ======  ==================  =========

The west edge (x = 0) holds the clocks, resets, register port and test ports on
Metal3, at a pitch of 2.10 um or more, as listed in the following table.

=================  ===  ======  ==================  =============
Port               Dir  Layer   Position y (um)     Group
=================  ===  ======  ==================  =============
scan_in[15:0]      in   Metal3  45.78 to 77.28      Test
scan_en            in   Metal3  79.38               Test
reg_wdata[31:0]    in   Metal3  81.48 to 379.68     Register port
reg_addr[15:0]     in   Metal3  112.98 to 457.38    Register port
clk_buf            in   Metal3  184.38              Clocks
clk_core           in   Metal3  186.48              Clocks
test_mode          in   Metal3  253.68              Test
scan_out[15:0]     out  Metal3  306.18 to 337.68    Test
rst_core_n         in   Metal3  339.78              Resets
rst_buf_n          in   Metal3  341.88              Resets
reg_wr             in   Metal3  343.98              Register port
reg_req            in   Metal3  381.78              Register port
reg_rdata[31:0]    out  Metal3  383.88 to 480.48    Register port
reg_irq            out  Metal3  465.78              Register port
reg_ack            out  Metal3  482.58              Register port
=================  ===  ======  ==================  =============

4 Supply
========

The block has one supply, VDD at 1.20 V nominal, with ground VSS. Supply
enters only through ten TopMetal1 tap straps, one of each net at each of five
taps. Tap k (k = 0 to 4) lies at x = (2k + 1) / 10 of the die width. The tap
straps are listed in the following table, from the layout of run r23.

===  ============  =======================  =======================
Tap  Tap x (um)    VDD strap centre x (um)  VSS strap centre x (um)
===  ============  =======================  =======================
0    511.20        501.20                   521.20
1    1533.60       1523.60                  1543.60
2    2556.00       2546.00                  2566.00
3    3578.40       3568.40                  3588.40
4    4600.80       4590.80                  4610.80
===  ============  =======================  =======================

Each tap strap is 10.00 um wide and runs from y = 7.56 to 1281.42 um. The tap
straps join the Metal5 straps below them and no Metal1 rail, as section 8 of
the aldc_dre specification sets out.

At each tap the chip's TopMetal2 VDD strap is 10 um wide and centred 10 um west
of the tap's x, and its VSS strap is 10 um wide and centred 10 um east of it.
Both run north to south over the whole strip, right above the tap strap of
the same net, and land on it by TopVia2. The drop analysis of run r23 fed each
tap strap at 26 squares of 10 by 10 um, every 50 um from y = 25 to 1275 um, and
nowhere else. The chip's landings cover at least those squares.

The abstract also shows the 24 TopMetal1 straps of 4 um of each net as VDD and
VSS pins. The chip lands on none of them. They join the Metal1 rails through
via stacks, and supply fed there would run into the followpins beside them.
The drop and current-density figures below hold only for supply fed at the
tap straps. From release 1.3 on, six more pairs of 4 um TopMetal1 straps
stand one twentieth of the die width either side of taps 1 to 3 (x = 1278.0,
1789.2, 2300.4, 2811.6, 3322.8 and 3834.0 um between the two straps of a
pair). They are no pins, lie under the abstract's TopMetal1 obstruction, and
the chip lands on none of them.

At the peak window of run r23 the block draws 240.36 mW at 1.20 V, which is
200.3 mA on each rail, and 250.4 mA at 1.25 times the peak, the load at which
the grid is sized. An even share over the five taps would be 40.1 mA a tap at
the peak and 50.1 mA at 1.25 times it. The even share is an estimate only, and
the current of each tap is given in the table below.

The technology LEF gives TopVia2 a ``DCCURRENTDENSITY AVERAGE`` of 10, which
the project's current-density check reads, as for each cut layer, as 10 mA a
cut. The cut is 0.90 um square with 1.06 um spacing (a pitch of 1.96 um), and
TopMetal2 encloses it by 0.55 um. To stay under 70% of the limit at 1.25 times
the peak, a tap that carries I_tap at the peak needs

::

    cuts >= I_tap x 1.25 / (0.7 x 10 mA)

    even share:   40.1 mA x 1.25 / 7.0 mA = 7.2, so 8 cuts
    across 10 um: (10 - 2 x 0.55 - 0.90) / 1.96 = 4.08, so 5 cuts
    one landing:  5 x 5 = 25 cuts of 10 x 10 um, 175 mA at 70% of the limit

A single landing of 10 by 10 um could therefore carry a tap's whole current,
and a landing at each of the 26 feed points carries it with a wide margin.
Taken instead as mA per um2 of the 0.81 um2 cut, the limit is 8.1 mA a cut and
the even share needs 9 cuts, which a landing still holds. A 10 um TopMetal2
strap allows 160 mA at the LEF's 16 mA/um.

The current of each tap at the peak and at 1.25 times it, with the TopVia2
cuts that its landing needs by the rule above, is listed in the following
table, from the drop analysis of run r23.

===  ===  ============  =========  ================  ===========  ============
Tap  Net  Strap x (um)  Peak (mA)  1.25 x peak (mA)  Cuts, 10 mA  Cuts, 8.1 mA
===  ===  ============  =========  ================  ===========  ============
0    VDD  501.20        19.4       24.2              4            5
0    VSS  521.20        20.8       26.0              4            5
1    VDD  1523.60       59.1       73.9              11           14
1    VSS  1543.60       58.6       73.2              11           13
2    VDD  2546.00       45.2       56.5              9            10
2    VSS  2566.00       45.7       57.2              9            11
3    VDD  3568.40       57.0       71.2              11           13
3    VSS  3588.40       54.6       68.3              10           13
4    VDD  4590.80       19.7       24.6              4            5
4    VSS  4610.80       20.5       25.7              4            5
===  ===  ============  =========  ================  ===========  ============

The taps do not share the load evenly. Taps 1 and 3 carry about three times
the current of the end taps. The end fifths of the strip hold the rebuild
clusters, whose macros draw little, while the match array of each channel,
which draws most of the power, lies around tap 1 or tap 3. The largest tap
current, 73.9 mA at 1.25 times the peak, needs 11 TopVia2 cuts with the limit
read as 10 mA a cut, or 14 read as 8.1 mA a cut. A landing of 5 by 5 cuts holds
either, and the chip's straps land at all 26 feed points of each tap strap.

The static drop at the peak window of run r23 is 0.62% (7.47 mV) on VDD and
0.65% (7.75 mV) on VSS, against 1.6% at the peak, which stands for 2% at 1.25
times it. The analysis holds the supply ideal at the 130 feed points of each
rail, and the chip's drop up to the landings adds to these figures. The
drop and current density beside each tap, and the worst current density of
each layer at 1.25 times the peak, are listed in the following tables, from
the drop analysis of run r23 and the project's current-density check.

===  ===  =========  ========  ==================  =========  =======  ======  ======
Tap  Net  Drop (mV)  Drop (%)  Worst drop at (um)  TopMetal1  TopVia1  Metal5  Metal1
===  ===  =========  ========  ==================  =========  =======  ======  ======
0    VDD  7.04       0.587     1020.5, 585.9       0.014      0.027    0.089   0.213
0    VSS  7.33       0.611     1012.8, 755.7       0.009      0.031    0.088   0.180
1    VDD  8.92       0.744     2029.4, 691.7       0.027      0.084    0.200   0.614
1    VSS  8.84       0.737     2043.4, 695.2       0.026      0.088    0.219   0.480
2    VDD  9.33       0.777     3040.3, 593.5       0.010      0.081    0.168   0.249
2    VSS  9.68       0.807     3051.8, 589.7       0.010      0.081    0.166   0.277
3    VDD  9.33       0.778     3108.1, 608.9       0.025      0.083    0.216   0.501
3    VSS  9.68       0.806     3068.1, 589.4       0.023      0.085    0.194   0.422
4    VDD  7.24       0.604     4112.1, 661.3       0.014      0.029    0.083   0.194
4    VSS  7.35       0.612     4097.8, 657.7       0.009      0.030    0.157   0.213
===  ===  =========  ========  ==================  =========  =======  ======  ======

In the table above the drop is the worst at any cell or macro supply pin in
the tap's fifth of the strip, which reaches halfway to each neighbouring tap.
The last four columns give the worst ratio to the LEF limit on the tap strap,
on the TopVia1 stack under it, on Metal5 within 100 um of it and on the Metal1
followpins within 100 um of it. The worst drop lies between two taps, not at a
tap, and reaches 0.807% at 1.25 times the peak against 2%.

The worst ratio of each grid layer and via layer at 1.25 times the peak is
listed in the following table. Metal2 and Metal3 carry supply only as the pads
of via stacks, so their current is counted in the cuts.

=========  ============  ===========  =============================================
Layer      LEF limit     Worst ratio  Place (um)
=========  ============  ===========  =============================================
Metal1     1 mA/um       0.643        VDD (1410.10, 238.14), followpin near tap 1
Via1       0.4 mA a cut  0.078        VDD (1410.80, 223.02)
Metal2     2 mA/um       none         via pads only, crossed by the cuts
Via2       0.4 mA a cut  0.078        VDD (1410.80, 223.02)
Metal3     2 mA/um       none         via pads only, crossed by the cuts
Via3       0.4 mA a cut  0.078        VDD (1410.80, 223.02)
Metal4     2 mA/um       0.143        VSS (1549.75, 1153.15), macro supply stripe
Via4       0.4 mA a cut  0.078        VDD (1410.80, 223.02)
Metal5     2 mA/um       0.314        VDD (899.60, 1128.54)
TopVia1    1.4 mA a cut  0.133        VDD (2433.20, 568.89)
TopMetal1  15 mA/um      0.060        VDD (1155.20, 187.34)
=========  ============  ===========  =============================================

Every ratio is under the specification's 0.70. The tap currents of both rails
add up to the load current within 0.001%, which the check requires.

5 Clocks
========

The two clocks enter at the west edge and are listed in the following table.

==========  ==================  ===============  ===================  ============
Clock       Functional (func)   Shift (shift)    Uncertainty (setup)  Driver
==========  ==================  ===============  ===================  ============
clk_core    6.451 ns, 155 MHz   40 ns, 25 MHz    0.20 ns              sg13g2_buf_8
clk_buf     7.518 ns, 133 MHz   40 ns, 25 MHz    0.23 ns              sg13g2_buf_8
==========  ==================  ===============  ===================  ============

The hold uncertainty is 0.05 ns on both clocks. The block was closed with these
uncertainties, and the jitter of the chip's clock sources must fit within
them. Either clock may run slower than rated within the ratio given in section
2 of the aldc_dre specification, since the flush after a reset relies on it.

Both clocks come from the chip and are asynchronous to each other. Data
crosses between them only through the two-port SRAMs of the FIFOs, whose
Gray-coded pointers pass two-flop synchronizers, and through two-flop
synchronizers for single-bit levels and toggles and for the resets. The
block's constraints bound each crossing by one clk_core period (6.451 ns, with
``set_max_delay -ignore_clock_latency``) with no hold check, and declare no
clock groups. Each port is timed against one of the two clocks (section 6),
and no path from one clock to the other passes through the block's ports.

Each port budget counts from the clock's mean arrival at the block's
registers, not from the clock port. The constraints take as reference the
register clock pin nearest that mean. The budgets hold when the registers on
the chip's side of a port see their clock edge when the block's registers do
on average. The chip's clock tree therefore treats each clock pin of the block
as a sink whose pin latency is the mean insertion delay of the following table
at each corner, and balances the neighbours' registers to it. Skew left between
a neighbour's registers and the block's mean comes out of the port budget. A
neighbour clock that is d later leaves d less for a path into the block and
needs d more hold on a path out of it, and an earlier one does the reverse.
The timing models carry the same insertion delay as clock tree path arcs.

The insertion delay and skew of each tree at each corner, on the extracted
final layout of run r23, are listed in the following table.

========  ======  ==========  =======  =======  =======  =====  ========  =====  ======
Clock     Corner  Flip-flops  Minimum  Mean     Maximum  Skew   Buffers   Gates  Levels
========  ======  ==========  =======  =======  =======  =====  ========  =====  ======
clk_core  slow    26,473      2.581    2.655    2.868    0.288  6,547     2,212  12-16
clk_core  fast    26,473      1.167    1.214    1.391    0.224  6,547     2,212  12-16
clk_buf   slow    932         2.456    2.573    2.677    0.221  336       20     12-15
clk_buf   fast    932         1.165    1.210    1.278    0.114  336       20     12-15
========  ======  ==========  =======  =======  =======  =====  ========  =====  ======

Insertion delays and skew are in ns from the clock port to the flip-flops'
clock pins, with the 5% late derate of the constraints. Skew is the latest
minus the earliest arrival over all flip-flops of the clock. Levels count the
buffers and clock gates from the port to a flip-flop. The SRAM clock pins are
taken from earlier points of the trees on purpose, so that the SRAM read data
meets its capture registers. At the slow corner every read port's clock leads
its earliest capture flip-flop by 0.42 to 0.72 ns on clk_core and by 0.46 to
0.57 ns on clk_buf, and at the fast corner by 0.16 to 0.32 ns and 0.19 to
0.21 ns. These figures come from the project's clock-tree report
(``make clock-report``) on the final layout of run r23.

6 Port timing
=============

Every output is driven by a register next to its pin. Every data input is
captured by a register next to its pin, except ``cmp_ready``, which drives the
load enable of the ``cmp_*`` output register through a buffer. The stream
handshakes and the register port's four-phase handshake are given in sections
1.1 and 3.1 of the aldc_dre interface specification.

The functional budgets are listed in the following table. A budget is the time
outside the block, from the clock's mean arrival at the block's registers to
the pin for an input, and from the pin to the capture edge (setup included) for
an output. Minimum delays are 0 ns throughout.

=====================  ====================================  ========  ========  ========
Interface              Ports                                 Clock     Input     Output
=====================  ====================================  ========  ========  ========
Record, rebuild        ``rec_*``, ``rbd_*``                  clk_buf   3.0 ns    3.0 ns
Compressed output      ``cmp_*``                             clk_buf   3.4 ns    3.4 ns
Register port          ``reg_*``                             clk_core  3.2 ns    3.2 ns
Core reset and test    rst_core_n, scan_en, test_mode,       clk_core  2.581 ns  2.581 ns
                       scan_in[13:0], scan_out[13:0]
Buffer reset and test  rst_buf_n, scan_in[15:14],            clk_buf   3.008 ns  3.008 ns
                       scan_out[15:14]
=====================  ====================================  ========  ========  ========

The block was signed off with the neighbours, drivers and loads listed in the
following table.

=====================  =====================================  =============  ======
Interface              Neighbour                              Input driver   Load
=====================  =====================================  =============  ======
Record, rebuild        Buffer manager, abutting the north     sg13g2_buf_4   10 fF
                       edge
Compressed output      Dataset formatter, across a channel    sg13g2_buf_4   25 fF
                       to the south
Register port          Register hub, distant, to the west     sg13g2_buf_4   50 fF
Core reset and test    Reset source and test controller,      sg13g2_buf_4   20 fF
                       to the west
Buffer reset and test  Reset source and test controller,      sg13g2_buf_4   20 fF
                       to the west
=====================  =====================================  =============  ======

The resets and test ports take 40% of their clock's period, rounded up. In
functional mode ``scan_en`` and ``test_mode`` are held at 0.

In shift mode each port has 16.0 ns outside the block (40% of the 40 ns shift
period) against the clock of its domain, with sg13g2_buf_4 on the inputs and
20 fF on the outputs. The clk_core domain holds ``reg_*``, ``rst_core_n``,
``scan_en``, ``test_mode`` and bits 13 to 0 of ``scan_in`` and ``scan_out``.
The clk_buf domain holds ``rst_buf_n``, ``rec_*``, ``rbd_*``, ``cmp_*`` and bits
15 and 14 of ``scan_in`` and ``scan_out``.

7 Resets
========

Each domain has an active-low reset of its own, ``rst_core_n`` for clk_core
and ``rst_buf_n`` for clk_buf. Each asserts asynchronously, and its release is
retimed by a reset synchronizer in its domain. The budgets of section 6 time
the reset ports up to the synchronizers. In test mode the reset ports drive
the flip-flops' resets directly, and the test controller keeps to the same
budgets.

At power on both resets are applied together. After the release each domain
asks the other for a flush of the FIFOs by request and acknowledge, and the
stream ports and the register port open once the flush has ended. The first
word on ``cmp_*`` after every flush, the one at power on included, is an abort
word (the abort code in bits 31:19, zeros below, ``cmp_last`` and
``cmp_abort`` at 1), which a formatter with no record open ignores. The
specification fixes no cycle count for the flush, and a source waits for
ready to rise rather than counting cycles.

A reset of one domain alone has the outcomes listed in the following table,
from section 4 of the aldc_dre interface specification.

====================  ==========================================  ==========================================
Item                  ``rst_core_n`` alone                        ``rst_buf_n`` alone
====================  ==========================================  ==========================================
Stream ports          Closed while the reset is active and until  Closed from the moment the reset asserts
                      the flush ends. A clk_buf port may still    until the flush ends
                      move a word at the first three rising
                      edges of clk_buf after the reset asserts,
                      and that word is lost
FIFO contents         Lost. The clk_buf domain clears its sides   Lost. The clk_core domain clears its sides
                      synchronously                               synchronously
Input records         Words after a cut record are dropped up to  Nothing is dropped. The buffer manager
                      and including its ``rec_last`` (or          starts again at the first word of a record
                      ``rbd_last``)                               or replay stream
Output stream         Abort word after the flush                  Abort word after the flush
Registers             Every register returns to 0, apart from     All kept
                      ID and CONFIG. A LOSS held in the clk_core
                      domain is cleared with them
Register port         No acknowledge until the flush is           An access already started may still be
                      complete. A pending request is then         acknowledged, then none until the flush
                      acknowledged and carried out once           is complete
Channels              A channel that was not IDLE, had a record   The same
                      open or held words goes to IDLE, drops a
                      pending command, sets LOSS and raises IRQ
                      LOSS
====================  ==========================================  ==========================================

LOSS is kept in the domain that was not reset and is cleared by ACCESS_POINT
or APPEND. A channel that was IDLE with nothing in flight sets no LOSS.

8 Power
=======

The power at the peak window of run r23 is listed in the following table. The
window is 13,314.9 to 13,418.1 ns of the bench's sustained workload, with both
channels encoding and refilling while every SRAM stream runs, at the typical
corner (1.20 V, 25 C) on the extracted final layout.

=====================  ==========
Part                   Power
=====================  ==========
Clock network          48.24 mW
Registers              93.36 mW
Combinational logic    84.72 mW
SRAM macros            14.04 mW
Total                  240.36 mW
=====================  ==========

Of the total, 153.20 mW is internal power of the cells, 87.11 mW switching
power of the nets and 0.04 mW leakage. The window takes 24.81 nJ.

The window is the peak that the specification describes, with most compare
rows toggling every cycle. The toggle counts of the sign-off activity over the
window, read by ``scripts/report_taps.py``, give the mean toggles per cycle of
the two registers of each compare row that are listed in the following
table, which is also the share of rows whose register toggles in a cycle.

=======  ======================  ======  ===============  =================
Channel  Register                Rows    Toggle in every  Toggles per cycle
                                         cycle
=======  ======================  ======  ===============  =================
0        Compare result (equal)  1,024   816              0.823
0        Match                   1,024   238              0.392
1        Compare result (equal)  1,024   388              0.778
1        Match                   1,024   152              0.473
Both     Compare result (equal)  2,048   1,204            0.801
Both     Match                   2,048   390              0.432
=======  ======================  ======  ===============  =================

These figures are estimates. The activity comes from a simulation without cell
delays, so glitch power is left out, and the macros' power rests on their
typical Liberty alone. No other corner was analysed. The currents and drops of
section 4 derive from the same figures.

9 Test
======

Full scan uses muxed scan flip-flops in 16 chains, chain k running from
``scan_in[k]`` to ``scan_out[k]``. Each chain holds flip-flops of one clock
domain and needs no lockup latch. The chains of the final layout of run
r23 are listed in the following table, 27,405 flip-flops in all.

=====  ========  ===========
Chain  Clock     Flip-flops
=====  ========  ===========
0      clk_core  1,890
1      clk_core  1,891
2      clk_core  1,891
3      clk_core  1,891
4      clk_core  1,891
5      clk_core  1,891
6      clk_core  1,891
7      clk_core  1,891
8      clk_core  1,891
9      clk_core  1,891
10     clk_core  1,891
11     clk_core  1,891
12     clk_core  1,891
13     clk_core  1,891
14     clk_buf   466
15     clk_buf   466
=====  ========  ===========

The shift simulation of the final netlist measured the same lengths and
shifted through all 16 chains with 0 mismatches (run r23).

In shift mode the test controller drives both clock ports at 25 MHz with
``scan_en`` and ``test_mode`` at 1. ``scan_en`` selects the shift path, and
``test_mode`` forces every clock gate open and hands the reset ports to the
flip-flops' resets. The shift mode was signed off at all three corners, with
setup +0.443 ns at the slow corner and hold +0.084 ns at the fast corner (run
r23). A load of the longest chain takes 1,891 cycles, or 75.6 us at 25 MHz.

Capture is not a constrained mode, and no test patterns come with the block.
The registers that drive the SRAMs' BIST enables lie in the chains. A shift
may therefore change the SRAM contents, and pattern generation must mask the
capture of SRAM read data (item DR-26 of the aldc_dre design review).

The SRAMs are tested by the built-in March C- test, started and read through
the register port. It runs on clk_core, and clk_buf must run too, since the
test stops the clk_buf ports by request and acknowledge. The registers that it
uses are listed in the following table, from section 3 of the aldc_dre
interface specification.

=======  ============  ===================================================
Offset   Register      Use
=======  ============  ===================================================
0x0008   IRQ_STATUS    [16] BIST_DONE, cleared by writing 1
0x000C   IRQ_ENABLE    [16] routes BIST_DONE to ``reg_irq``
0x0010   BIST_CTRL     Bit 0 (START) starts the test on all 16 macros
0x0014   BIST_STATUS   [0] RUNNING, [1] DONE, [2] REFUSED, [3] PASS
0x0018   BIST_PASS     [15:0] one bit per macro, 1 when its test passed
0x001C   BIST_FAIL     [15:0] one bit per macro, 1 when its test failed
0x0024   BUS_ERROR     [0] INDEX_DURING_BIST
=======  ============  ===================================================

Macro 8c + k of channel c is a record FIFO bank for k = 0 and 1, a rebuild FIFO
bank for 2 and 3, an output FIFO bank for 4 and 5, the shadow history for 6 and
the record index for 7. START is refused (REFUSED) unless each channel is IDLE
with no pending command and all its FIFOs empty. While the test runs the stream
ports are closed, commands are refused, and an access to a record index window
reads 0 and sets INDEX_DURING_BIST. At the end the FIFO pointers are reset,
every history row is masked and BIST_DONE is raised. On the final netlist of
run r23 the test ended within 3,115 clk_core cycles of START (20.1 us at
155 MHz), with all 16 macros passed.

10 Hand-off views
=================

``make handoff`` writes the views of the final layout of run r23 into
``build/aldc_dre/handoff``, and ``make gds`` writes
``build/aldc_dre/final.gds``. They are listed in the following table.

==============  ======================================  ================  ===========================================
View            Files                                   Corners           Made by
==============  ======================================  ================  ===========================================
Abstract        aldc_dre.lef                            none              ``write_abstract_lef -bloat_occupied_layers``
                                                                          on the final database
Netlist         aldc_dre.v                              none              ``write_verilog`` on the final database,
                                                                          fill cells removed
Timing models   aldc_dre_slow.lib, aldc_dre_typ.lib,    slow, typ, fast   ``write_timing_model``, one session a corner
                aldc_dre_fast.lib                                         with that corner's libraries alone
Parasitics      aldc_dre_slow.spef, aldc_dre_typ.spef,  slow, typ, fast   ``extract_parasitics`` with the kit's rules
                aldc_dre_fast.spef                                        on the final database, fill in place
Constraints     aldc_dre_func.sdc, aldc_dre_shift.sdc   all three         Written per mode from a timing session of
                                                                          the final layout
Layout          final.gds                               none              The routed DEF streamed by KLayout with
                                                                          the kit's cell and SRAM layouts
==============  ======================================  ================  ===========================================

The corners of the timing models and parasitics are listed in the following
table.

======  ================  ================
Corner  Cells             SRAM macros
======  ================  ================
slow    1.08 V, 125 C     1.08 V, 125 C
typ     1.20 V, 25 C      1.20 V, 25 C
fast    1.32 V, -40 C     1.32 V, -55 C
======  ================  ================

The kit characterizes the SRAMs' fast view at -55 C and the cells' at -40 C.

10.1 Abstract
-------------

The abstract gives the outline, the signal pins with their antenna areas and
the VDD and VSS pins on TopMetal1, with the layers closed as section 2
describes. Each supply net has 29 TopMetal1 pin shapes, of which only the five
tap straps take the chip's supply (section 4). Nothing inside the block is
shown.

10.2 Netlist
------------

The netlist holds 152,206 instances, among them the 16 SRAM macros, 6,651 tie
cells and one antenna diode. It has no supply ports and leaves out the 189,584
fill cells of the layout, which hold no logic. The SRAMs are instances of the
kit's macros, and the chip takes their views from the kit. The block's
checks treated them as black boxes, the DRC without looking inside and the
equivalence proof comparing them at their pins.

10.3 Timing models
------------------

Each model was written from the final database with its corner's libraries,
that corner's extraction and the functional constraints without their
``set_driving_cell`` lines, which would add the port driver's delay to every
arc. The chip's driver of each input is therefore timed at the top. The
models hold setup and hold arcs on 193 inputs, clock-to-output arcs on all 124
outputs, and the insertion delay of both trees as clock tree path arcs.
``scan_en``, ``test_mode`` and the 17 inputs that no logic reads
(``reg_addr[1:0]`` and ``reg_wdata[31:17]``) have no arcs. The models hold no
power data and no shift mode, and the paths inside the block, the crossings
among them, are not in them.

Every arc of the models carries the block's 5% derate: the setup and hold
arcs of the inputs as the model writer gives them, and the clock-to-output
arcs scaled by ``scripts/derate_model.py``, since the writer leaves those
nominal. The late tables are scaled by 1.05 and the early ones by 0.95, which
is exact because the constraints put one factor a side on every cell and
wire. The chip therefore applies no derate of its own to the block's arcs.
The models of release 1.0 had nominal output arcs, up to 0.20 ns early at
the slow corner. The project's hand-off check compares one arc of each
interface with the block's own derated and nominal timing at each corner
(``make check-handoff``), and fails on an output arc that matches the nominal
time.

A release with a new clock tree changes the insertion delay and the port arcs
of the models while its abstract stays the same, so the models and
constraints of each release replace those of the one before, and the chip
is timed again with them.

The model sessions read the hand-off constraints of section 10.5, whose port
budgets name their reference pins, so every corner counts the budgets from
the same registers. In release 1.0 each corner's session chose its own
register, and at the typical corner several lay within a femtosecond of the
mean arrival, so two sessions could differ by 0.05 ns of worst setup slack.

The sessions that wrote the models read +0.440 ns setup at the slow corner and
+0.096 ns hold at the fast corner, the flow's figures with the fill (run r23).
The sign-off of the same layout read +0.376 ns and +0.084 ns with an
extraction of its own, which leaves the fill out and takes 1.12 times the
nominal capacitance at the slow corner and 0.88 times it at the fast corner.

10.4 Parasitics
---------------

Each SPEF holds the 153,118 signal nets of the final layout with their coupling
capacitances, extracted with the 689,902 fill shapes in place. The fill has no
node in it, and each wire's capacitance to the fill is written as capacitance
to ground. The three files come from the same extraction rules and differ only
in rounding. Each holds the rules' nominal capacitance (1,989.4 pF of wire
in all, against 1,833.4 pF in the sign-off's typical extraction without the
fill). A chip timing that wants the sign-off's corners scales the slow and
fast files by 1.12 and 0.88. The supply nets are not in the SPEF, nor are the
213 nets that drive no load, such as unused tie outputs and unused SRAM read
data bits.

10.5 Constraints
----------------

The constraints stand alone, one file for each mode. Each is written from a
timing session of the final layout with extracted wires at the three corners.
It holds the project's constraints of that mode as plain commands with numeric
values, including the clocks, uncertainties, case analysis, derates, drivers
and loads, ``set_propagated_clock`` on both clocks, and the crossing
exceptions with their comments. Each port budget is a ``set_input_delay`` or
``set_output_delay`` with its clock and, as reference pin, the register clock
pin nearest the tree's mean arrival. The files therefore hold for this layout
only. Each file is read back in the session and must give the same
constraints as the project's on the final layout. The files time the block's
netlist with its SPEF, and a timer that reads them must accept
``-reference_pin``. A fresh session that reads only the netlist, the SPEF of
one corner and these files gives the worst setup and hold slack of the
flow's own reports of the final layout in both modes at all three corners,
0.000 ns apart (run r23, ``handoff/run/timing_check.txt``). A chip timing with the timing models applies the
chip's constraints to the block's ports.

10.6 Layout
-----------

The GDS holds the block's metal fill on Metal1 to TopMetal1 and its pins on the
pin purpose, copied to the drawing purpose for the DRC decks. It holds no
TopMetal2. It passed the kit's main DRC rules and LVS in run r23, and the extra
DRC rules in a run of its own on the same GDS. The DRC treated the SRAM layouts
as black boxes, and the density rule TM2.c stays open until the chip's
TopMetal2 is in place (section 2).

11 Release 1.1
==============

Release 1.1 is the layout of run r27, on the same RTL, outline, pins, tap
straps and grid as release 1.0. Its abstract matches that of release 1.0 in
the outline, the 340 pins (338 signal and 2 supply) and the 396 pin shapes
with their layers and positions (``make compare-abstract``, run r27). The
chip lands its supply and routes to the pins as in sections 3 and 4, and
takes the timing models, parasitics and constraints of release 1.1 in place
of those of release 1.0, since the clock trees changed. The figures of this
section come from the whole sign-off run and the hand-off views of release
1.1 on the layout of run r27 (``runs/release_1.1.rst``).

11.1 Size and power
-------------------

The netlist holds 144,327 instances with the 16 macros, against 152,206 in
release 1.0, of which 26,784 are buffers and delay cells (34,089 in 1.0).
At the peak window the block draws 243.71 mW at 1.20 V (240.36 mW in 1.0),
which is 203.1 mA on each rail and 253.9 mA at 1.25 times the peak. The
largest tap current at 1.25 times the peak is 74.6 mA (tap 1, VDD), which
needs 11 TopVia2 cuts with the limit read as 10 mA a cut, or 14 read as
8.1 mA a cut, as in release 1.0, so the landings of section 4 hold.

11.2 Supply drop and current density
------------------------------------

The static drop at the peak window is 0.65% (7.82 mV) on VDD and 0.66%
(7.96 mV) on VSS. The drop and current density beside each tap at 1.25
times the peak, from the drop analysis of the whole run and the project's
current-density check, are listed in the following table, with the ratio to
the LEF limit on each layer.

===  ===  ============  =========  =========  ========  =========  =======  ======  ======
Tap  Net  Strap x (um)  1.25 x pk  Drop (mV)  Drop (%)  TopMetal1  TopVia1  Metal5  Metal1
                        (mA)
===  ===  ============  =========  =========  ========  =========  =======  ======  ======
0    VDD  501.20        24.3       7.95       0.663     0.014      0.028    0.089   0.278
0    VSS  521.20        26.2       8.63       0.719     0.009      0.033    0.090   0.186
1    VDD  1523.60       74.6       9.11       0.759     0.027      0.085    0.203   0.601
1    VSS  1543.60       74.0       9.28       0.773     0.026      0.090    0.221   0.477
2    VDD  2546.00       57.5       9.77       0.814     0.011      0.082    0.170   0.312
2    VSS  2566.00       58.1       9.95       0.829     0.011      0.083    0.169   0.292
3    VDD  3568.40       72.6       9.77       0.814     0.026      0.084    0.219   0.496
3    VSS  3588.40       69.5       9.95       0.829     0.024      0.086    0.195   0.491
4    VDD  4590.80       25.0       6.90       0.575     0.014      0.029    0.085   0.186
4    VSS  4610.80       26.0       7.05       0.588     0.009      0.031    0.159   0.236
===  ===  ============  =========  =========  ========  =========  =======  ======  ======

The worst current density is 0.662 of the LEF limit on Metal1, beside a via
pad of VDD at (3710.94, 1069.74) um, against 0.70. Metal5 reaches 0.319 and
every other layer less.

11.3 Clock trees
----------------

The clock trees of release 1.1 are listed in the following table, in ns
with the 5% late derate (``make clock-report``).

========  ======  ==========  =======  =======  =======  =====  =======  ======
Clock     Corner  Flip-flops  Minimum  Mean     Maximum  Skew   Buffers  Levels
========  ======  ==========  =======  =======  =======  =====  =======  ======
clk_core  slow    26,473      2.598    2.722    3.029    0.431  4,424    13-16
clk_core  fast    26,473      1.200    1.245    1.445    0.245  4,424    13-16
clk_buf   slow    932         2.336    2.519    2.595    0.259  276      12-14
clk_buf   fast    932         1.098    1.158    1.201    0.103  276      12-14
========  ======  ==========  =======  =======  =======  =====  =======  ======

The mean insertion delay of clk_core is 0.067 ns longer than in release 1.0
at the slow corner, and that of clk_buf 0.054 ns shorter. The skew of
clk_core is wider (0.431 against 0.288 ns), from 138 flip-flops behind six
clock gates that arrive late. It is inside the block, and the block's own
timing closes with it (setup +0.189 ns, hold +0.080 ns at sign-off). The
smallest lead of an SRAM read port over its capture flip-flops is 0.396 ns
on clk_buf, against the 0.4 ns of the aldc_dre specification, at port B of
bank 0 of channel 1's output FIFO. Both misses are listed as open items.

11.4 Hand-off views
-------------------

The views are made as section 10 describes. The timing models carry the 5%
derate on every arc, the clock-to-output arcs included, and the port budgets
of all three corners name the same reference pins. The hand-off check
compared 20 arcs a corner with the block's own timing and found them within
8.0 ps, and the hand-off constraints gave the worst slacks of the flow's
reports of the final layout in both modes at all three corners, within
0.001 ns, as listed in the following table (ns).

=====  ======  ==========  ==========
Mode   Corner  Setup       Hold
=====  ======  ==========  ==========
func   slow    0.405       0.215
func   typ     1.391       0.144
func   fast    1.924       0.097
shift  slow    0.495       0.215
shift  typ     2.991       0.144
shift  fast    4.264       0.097
=====  ======  ==========  ==========

The SPEF files hold 145,252 nets each. The scan chains keep their lengths
(section 9), and on the final netlist of release 1.1 the BIST ended within
3,115 clk_core cycles of START with all 16 macros passed.

12 Release 1.2
==============

Release 1.2 is the layout of run r36, with the RTL repairs of items DR-36 to
DR-40 of the aldc_dre design review, on the same outline, pins, tap straps and
grid as release 1.0. Its abstract matches that of release 1.0 in the outline,
the 340 pins and the 396 pin shapes with their layers and positions. The chip
takes the timing models, parasitics and constraints of release 1.2 in place of
earlier ones. The register port's registers now sit beside their pins and
every functional output is driven by an ``sg13g2_buf_8``, so the arcs of the
register port and the output drive differ from those of release 1.1. The
figures of this section come from the whole sign-off run and the hand-off
views of release 1.2 on the layout of run r36 (``runs/r29_repairs.rst``).

The netlist holds 145,043 instances with the 16 macros, of which 26,800 are
buffers and delay cells. At the peak window the block draws 244.61 mW at
1.20 V, which is 254.8 mA on each rail at 1.25 times the peak. The largest tap
current at that load is 73.6 mA (tap 3, VDD), below the 74.6 mA of release
1.1, so the landings of section 4 hold. The static drop at the peak window is
0.67% (8.04 mV) on VDD and 0.64% (7.72 mV) on VSS. The drop and current
density beside each tap at 1.25 times the peak are listed in the following
table, with the ratio to the LEF limit on each layer.

===  ===  ============  =========  =========  ========  =========  =======  ======  ======
Tap  Net  Strap x (um)  1.25 x pk  Drop (mV)  Drop (%)  TopMetal1  TopVia1  Metal5  Metal1
                        (mA)
===  ===  ============  =========  =========  ========  =========  =======  ======  ======
0    VDD  501.20        24.8       7.44       0.620     0.015      0.028    0.093   0.201
0    VSS  521.20        26.5       8.17       0.681     0.009      0.032    0.089   0.170
1    VDD  1523.60       73.3       9.80       0.817     0.024      0.086    0.199   0.491
1    VSS  1543.60       72.8       9.65       0.804     0.023      0.090    0.229   0.414
2    VDD  2546.00       58.6       10.05      0.837     0.011      0.087    0.182   0.331
2    VSS  2566.00       59.1       9.61       0.801     0.011      0.088    0.176   0.361
3    VDD  3568.40       73.6       9.18       0.765     0.025      0.086    0.215   0.427
3    VSS  3588.40       70.5       8.94       0.745     0.024      0.088    0.199   0.465
4    VDD  4590.80       24.6       7.56       0.630     0.014      0.028    0.082   0.153
4    VSS  4610.80       25.8       7.53       0.627     0.009      0.029    0.160   0.240
===  ===  ============  =========  =========  ========  =========  =======  ======  ======

The worst current density is 0.728 of the LEF limit on a Metal1 rail of VDD at
(1668.95, 653.94) um, in channel 0's match array, against 0.70. It lies
inside the block, away from the taps, and is listed as an open item. Metal5
reaches 0.321 and every other layer less.

The skew of clk_core at the slow corner is 0.436 ns and that of clk_buf
0.416 ns, and the smallest SRAM read lead is 0.345 ns on clk_core, as section
2 of the aldc_dre specification lists. Both lie inside the block, whose own
timing closes with them (setup +0.271 ns, hold +0.081 ns at sign-off). The
hand-off check found the timing models' arcs within 6.5 ps of the block's
timing at all three corners, and the hand-off constraints gave the flow's
worst slacks (func: setup +0.427, +1.634 and +2.269 ns, hold +0.182, +0.159
and +0.101 ns at the slow, typical and fast corners). The SPEF files hold
146,162 nets each. The 14 clk_core chains hold 1,925 or 1,926 flip-flops and
the 2 clk_buf chains 466, and on the final netlist the BIST of both ports
passed on all 16 macros.

13 Release 1.3
==============

Release 1.3 is the layout of run r39: the RTL, outline, pins, placement and
clock trees of release 1.2, with six more TopMetal1 pairs beside the inner
taps (section 4), which take the current density of the Metal1 rails there
under the limit. Its abstract matches that of release 1.0 in the outline,
the 340 pins and the 396 pin shapes with their layers and positions. The
chip takes the timing models, parasitics and constraints of release 1.3 in
place of earlier ones; the cells and their places are those of release 1.2,
and the routing differs. The figures of this section come from the sign-off
runs and the hand-off views of release 1.3 on the layout of run r39
(``runs/r37_grid.rst``).

The netlist holds 145,093 instances with the 16 macros, of which 26,743 are
buffers and delay cells. At the peak window the block draws 244.73 mW at
1.20 V, which is 254.9 mA on each rail at 1.25 times the peak. The largest tap
current at that load is 73.5 mA (tap 3, VDD), below the 74.6 mA of release
1.1, so the landings of section 4 hold. The static drop at the peak window is
0.61% (7.30 mV) on VDD and 0.59% (7.12 mV) on VSS. The drop and current
density beside each tap at 1.25 times the peak are listed in the following
table, with the ratio to the LEF limit on each layer.

===  ===  ============  =========  =========  ========  =========  =======  ======  ======
Tap  Net  Strap x (um)  1.25 x pk  Drop (mV)  Drop (%)  TopMetal1  TopVia1  Metal5  Metal1
                        (mA)
===  ===  ============  =========  =========  ========  =========  =======  ======  ======
0    VDD  501.20        24.8       7.20       0.600     0.015      0.029    0.096   0.193
0    VSS  521.20        26.0       7.47       0.622     0.009      0.031    0.087   0.158
1    VDD  1523.60       73.0       9.12       0.760     0.024      0.082    0.191   0.456
1    VSS  1543.60       73.4       8.85       0.738     0.027      0.086    0.223   0.379
2    VDD  2546.00       58.9       8.95       0.746     0.011      0.084    0.177   0.342
2    VSS  2566.00       59.2       8.90       0.742     0.011      0.085    0.171   0.352
3    VDD  3568.40       73.5       8.56       0.714     0.024      0.083    0.225   0.405
3    VSS  3588.40       71.1       8.26       0.689     0.028      0.084    0.198   0.407
4    VDD  4590.80       24.7       7.23       0.603     0.015      0.028    0.083   0.151
4    VSS  4610.80       25.3       7.21       0.600     0.009      0.028    0.157   0.242
===  ===  ============  =========  =========  ========  =========  =======  ======  ======

The worst current density is 0.570 of the LEF limit on a Metal1 rail of VDD at
(1668.95, 653.94) um, in channel 0's match array, against 0.70. Metal5
reaches 0.286 and every other layer less.

The skew of clk_core at the slow corner is 0.454 ns and that of clk_buf
0.382 ns, and the smallest SRAM read lead is 0.361 ns on clk_core, as section
2 of the aldc_dre specification lists. Both lie inside the block, whose own
timing closes with them (setup +0.234 ns, hold +0.078 ns at sign-off). The
hand-off check found the timing models' arcs within 5.2 ps of the block's
timing at all three corners. The hand-off netlist, SPEF and constraints gave
worst slacks of setup +0.404, +1.915 and +2.427 ns and hold +0.199, +0.164
and +0.104 ns at the slow, typical and fast corners, equal to those of the
session that wrote the timing models. The SPEF files hold 146,214 nets
each.
