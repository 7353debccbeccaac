.. ----------------------------------------------------------------------------
.. r23_closure.rst : closure checks on the frozen outline
.. ----------------------------------------------------------------------------

=====================================================
r23 closure: outline goal, release bars, trees and CI
=====================================================

1 Summary
=========

The layout of run r23 was taken through the checks that close it on the
outline fixed at RTL freeze. The locked limits now bound the die area, the
release bars were run on the filled layout, the clock trees and the buffers
of the final database were measured by scripts of the project's own, and the
CI steps were set side by side on pinned cores. No flow script changed, and
``make signoff`` from a fresh checkout rebuilt the r23 DEF byte for byte
(md5 ``d84f2e8a78c4ac685d840c970ed3a426``), so every figure below belongs to
the layout of run r23.

The changes are listed in the following table.

=========================  ==========================  ==========================
Item                       Before                      After
=========================  ==========================  ==========================
Outline in locked limits   none (pending row)          die area 6.523 to 6.655
                                                       mm2, measured 6.589 mm2
Rows in signoff/pending    2 (outline, density)        1 (density)
Release bars, filled       not run                     SIGNOFF PASS, 31 checks
layout
Clock-tree figures         none                        ``make clock-report``
Buffer breakdown           total only (34,089)         by cause, area and power
CI, clean pass             46.9 min, one step at a     35.1 min, steps side by
                           time                        side
=========================  ==========================  ==========================

2 Outline goal
==============

The locked limits gained a goal on ``die_area_um2`` from 6,523,000 to
6,655,000 um2, the frozen die of 5112.00 by 1288.98 um within 1%. The lock
was copied in and ``signoff lock`` passed (``pass files: 0 of 1 locked files
are missing or changed``). The project's row on the outline was removed from
``signoff/pending``, and the configuration keeps its own goals on the die
width and height. The release run of section 3 reads the goal as follows.

::

   pass die_area_um2/min: 6.5893e+06 (at least 6.523e+06)
   pass die_area_um2/max: 6.5893e+06 (at most 6.655e+06)
   pass die_width_um/min: 5112 (at least 5112)
   pass die_height_um/max: 1289 (at most 1289)

3 Release bars
==============

The sign-off was run with the release bars on the filled layout of run r23
(``signoff run signoff/aldc_dre.toml --release``, cores 0 to 7). The command
refuses ``--release`` together with ``--record`` (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``),
so the release run compared its figures with ``runs/signoff.csv`` as written
from run r23, which the record check judges.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1566 s
   PASS  ir           2 of 2 items passed, 3406 s
   PASS  routing      6 of 6 items passed, 3995 s
   PASS  drc          3 of 3 items passed, 4330 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 4642 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 666 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aldc_dre: 31 passed; not applicable: frozen, rebuilt, levels

The run took 88.8 minutes, slowed by other work on the remaining cores, and
every check passed. Its figures (setup +0.376 ns, hold +0.084 ns, 240.36 mW,
155.01 MB/s, die area 6.589 mm2) equal the values in ``runs/signoff.csv``
figure for figure, so the file already holds the release run's figures and
was left as it was. The one row in ``signoff/pending``, TopMetal2 density, is
a row of the project's own, which the release bars do not judge. The density
rules are not a check of the configuration, and the release note says so
(``density was not checked``), so nothing open stopped the bars. The row
would be met by TopMetal2 fill over the block, which the chip places with its
own straps.

4 Clock trees
=============

``flow/clock_report.tcl`` reads the final database with one corner's
libraries a session, extracts the wires and reads the functional constraints
with propagated clocks. It walks each tree from its port through buffers and
clock gates, and reports the insertion delay to every flip-flop, the skew,
the buffers, gates and levels, and the lead of each SRAM clock pin over the
flip-flops that capture its read data or launch its inputs. It stops with an
error when a clock is missing or ideal, a tree has no buffer, a loaded tree
net has no wire, a clock reaches no flip-flop or a macro clock pin is on no
tree. Run on the placed database of stage ``6_place``, before the trees, it
failed as intended:

::

   Error: clock_report.tcl, 204 clock_report: no buffer or inverter in the clk_core tree

On the routed database of stage ``7_cts`` without wires it failed with
``8754 nets of the clk_core tree are not routed``. On the final database the
report gives the figures of the following table, in ns with the 5% late
derate.

========  ======  ==========  =======  =======  =======  =====  =======  ======
Clock     Corner  Flip-flops  Minimum  Mean     Maximum  Skew   Buffers  Levels
========  ======  ==========  =======  =======  =======  =====  =======  ======
clk_core  slow    26,473      2.581    2.655    2.868    0.288  6,547    12-16
clk_core  fast    26,473      1.167    1.214    1.391    0.224  6,547    12-16
clk_buf   slow    932         2.456    2.573    2.677    0.221  336      12-15
clk_buf   fast    932         1.165    1.210    1.278    0.114  336      12-15
========  ======  ==========  =======  =======  =======  =====  =======  ======

At the slow corner every SRAM read port's clock leads its earliest capture
flip-flop by 0.423 to 0.723 ns on clk_core and 0.462 to 0.574 ns on clk_buf,
so the 0.4 ns that the clock-tree stage aims at holds on the routed layout.
The write ports of the record and rebuild FIFOs on clk_buf lead their launch
flip-flops by 0.855 to 1.324 ns, because their move is judged against their
own arrival, having no capture flip-flop on clk_buf. The plan's clocking
section gives the figures and the reasoning.

The trees hold 17 buffers that drive no pin, 6 on clk_core and 11 on
clk_buf (for example ``clkbuf_leaf_285_clk_core``). They cost area and a
little clock power and serve nothing. A one-off trace of the final DEF,
not kept as a script, found each of them on a branch whose net a few levels
up now drives a moved SRAM clock pin: the early-clock step of the clock-tree
stage reconnects the macro pin up its branch and leaves the buffers that fed
it before without a load. Deleting such buffers in that step would remove
them, but it changes the layout from the clock tree on and was not done for
this release, so they stay as a listed weakness.

5 Buffers by cause
==================

``scripts/report_buffers.py`` classes every buffer and delay cell of the final
layout by the stage from which its name is present through to ``final.def``,
and by the name pattern of the step that made it. Area comes from the cell
LEF, and power from the per-instance power of the sign-off run of r23 over the
peak window (typical corner, 240.358 mW in all). The script fails when a cell
matches no known step, when the classes do not add up to the layout's count,
or when a power row is missing, unparsed or names another cell. A copy of
``final.def`` with ``hold219017`` renamed ``patch219017`` failed with ``1
cells of no known cause``. The report on the final layout (``make
buffer-report``) is summarized in the following table.

==============  =======  ======  ======  =========  ======  ========  =======
Class           Buffers  Delay   Total   Area um2   Area %  Power mW  Power %
==============  =======  ======  ======  =========  ======  ========  =======
Synthesis       7,207    0       7,207   53,733.5   1.76    16.161    6.72
Port buffers    196      121     317     3,469.1    0.11    0.330     0.14
Restart tree    295      0       295     3,173.4    0.10    0.082     0.03
Clock tree      6,883    0       6,883   122,800.4  4.03    42.315    17.60
Design repair   14,415   23      14,438  115,470.2  3.79    22.661    9.43
Setup repair    1,316    0       1,316   11,098.7   0.36    1.598     0.66
Hold repair     1,837    930     2,767   27,756.7   0.91    0.588     0.24
ECO repair      865      1       866     7,259.4    0.24    0.112     0.05
Total           33,014   1,075   34,089  344,761.4  11.31   83.848    34.88
==============  =======  ======  ======  =========  ======  ========  =======

Area shares are of the 3,049,115.5 um2 of cells without fill and macros, the
sign-off's ``cell_area_um2``. Design repair splits into fanout buffers (6,390
at 19.603 mW), slew buffers (7,864 at 2.738 mW), and wire-length and
capacitance buffers (184). Cells are counted at their final size, so the 121
delay cells among the port buffers are port buffers that hold repair later
resized. Inverters are kept out of the totals. Setup repair added 5,923 of
them (2.9 mW), and synthesis left 7,792.

The clock tree is the first target of a power recovery, at 17.6% of the peak
power in 4% of the area. A trace of the final DEF's nets, done once by hand
and not kept as a script, put 32.5 mW of it in the ungated trunks before the
first gate or register (1,260 clk_core and 231 clk_buf buffers) and 9.8 mW
behind the row clock gates. The next is the byte broadcast from the
``segment_byte`` registers to the compare rows, whose buffer trees (6,441
buffers, mostly from synthesis and fanout repair) carry 34.3 mW (14.3%). For
area the first targets are the ``scan_en`` tree (5,101 buffers, 37,021 um2,
mostly slew repair) and the hold cells, of which 2,344 of 3,292 end only at
scan data pins and would mostly go if the chains were ordered by clock leaf.
These last figures come from the same one-off trace. Nothing in the flow was
changed for this item.

6 CI
====

The CI sequence ran its steps one after another, and its ninth clean pass took
46.9 minutes on this host against the aim of 30. It now starts a second make
over twelve steps. The bench group (model tests, reset simulation, then the
sign-off bench with coverage and mutants) runs on cores 8 to 14 beside the
flow on cores 0 to 7 with eight threads, as before. After the fill stage the
layout check runs on cores 0 to 3, and the flow, floorplan, scan, BIST,
equivalence and early checks run one after another on cores 4 to 7. Each step
writes its log to ``build/ci_logs`` and the run ends with a table of results
and times. The flow is walked by one make at a time, since each make rewrites
the stage stamps that it reads.

A clean pass of commit ``c4f7d4c`` ran from a clean clone with an empty home
folder on this host, which has 15 cores, with the machine otherwise idle. It
passed in 35.1 minutes, with the step times listed below. The flow rebuilt the
r23 DEF byte for byte and read setup +0.440 ns and hold +0.096 ns with the
fill, the proof ended EQUIVALENT, and all 16 chains shifted without a
mismatch.

::

   step               result   seconds  cores
   test-model         passed         5  8-14
   reset-check        passed         0  8-14
   bench              passed      1115  8-14
   place              passed       223  0-7
   fill               passed       509  0-7
   reports            passed        62  0-7
   check-layout       passed      1313  0-3
   check-flow         passed         0  4-7
   check-floorplan    passed        11  4-7
   scan-bist          passed        11  4-7
   equivalence-final  passed        94  4-7
   early              passed       213  4-7

   real	35m8.025s

The run misses the aim of 30 minutes by 5.1 minutes. Its critical path is the
flow to the fill stage with its reports (13.2 minutes) and the sign-off
routing check after it (21.9 minutes here, 19.6 in the ninth pass). That
check runs six sessions of four threads one after another, whatever cores it
is given, and the configuration has no setting that runs them side by side,
so the two set the floor of the run on this host. Every step that the
requirements ask of CI still runs. The bench group ended after 18.7 minutes,
well inside the flow and layout check.

7 Not run
=========

The extra DRC rules were not run again. The release bars leave them out above
10,000 cells, as the note of section 3 says, and they passed on the GDS of
run r23 in a run of their own (``r23_fill_density.rst``). The density rules
were not run again either, and the TopMetal2 row stays in ``signoff/pending``.
The clock-tree report measures arrivals and leads but not the slack of the
SRAM write paths that the early clk_buf pins shorten, which the sign-off
slack check covers as a whole. The buffer power shares rest on the typical
corner's power without glitch power, as the sign-off power does.

The hand-off views were read back by ``scripts/check_handoff.py`` (section 10
of the integration notes), which found two weaknesses that stay listed. The
timing models' clock-to-output arcs are written without the block's 5%
derate, while their setup and hold arcs carry it, so the late output arcs
read up to 0.20 ns early at the slow corner unless the chip derates them. At
the typical corner several registers lie within a femtosecond of the mean
clock arrival from which the port budgets count, and the session that wrote
the model picked another one than the check session did (worst setup 1.584
against 1.535 ns there). The slow and fast corners agree.
