.. ----------------------------------------------------------------------------
.. release_1.1.rst : release 1.1 of the block
.. ----------------------------------------------------------------------------

=====================================
Release 1.1
=====================================

1 Summary
=========

Release 1.1 is the layout of run r27, a recovery of power and area on the RTL,
outline, pins and grid of release 1.0 (run r23). It is built from commit
``68b84bd``, and release 1.1 is commit ``0378ee6``; the commits between them
change only documents, run records and the list of open items. It takes the
buffers and delay cells from 34,089 to 26,784, within the target of 27,000,
and fixes the defects of the 1.0 hand-off views. It misses three targets, each
after three attempts, and they stand in ``signoff/pending`` with their best
figures and causes:

* the peak-window power is 243.71 mW against the goal of 221 mW, 1.4% above
  the 240.36 mW of release 1.0;
* the clk_core skew at the slow corner is 0.431 ns against the 0.288 ns of
  release 1.0;
* the smallest SRAM read lead on clk_buf is 0.396 ns against the 0.4 ns of
  the plan.

Because the power goal is open, the whole run ends in SIGNOFF OPEN and the
run with the release bars in SIGNOFF FAIL, so release 1.1 is not signed off
in the sense of the sign-off command. Release 1.0 stays the signed-off
release, and release 1.1 is its lower-area alternative with the same
interface, corrected views and the misses listed here.

2 Build and whole sign-off
==========================

A fresh checkout of commit ``68b84bd``, beside the locked limits and with an
empty build folder, ran ``make signoff`` (flow on cores 0 to 7 with eight
threads). The flow rebuilt the layout of run r27: ``final.def`` has the md5
``f57d3e016fd686e271b9c99fc15ef27f`` of run r27, and the hand-off netlist
``handoff/aldc_dre.v`` has ``461a0ab30534eac7e299c44580f84205``. The GDS
differs from every other stream of the same DEF in the date fields of its
headers. The flow through the GDS and the hand-off views took 7.1 minutes.

The first sign-off of that ``make signoff`` was killed by the kernel for want
of memory a few minutes in, while two DRC runs of section 5 ran beside it on
the GDS of another build of the same DEF, and the current-density check then
failed on the missing drop analysis. ``make signoff`` was run again in the
same checkout. It found every stage and the hand-off views up to date, reran
the reset, scan and BIST checks, the sign-off and the current-density check,
and took 39.3 minutes. An extra-rule DRC run that was started beside it was
stopped twice when free memory fell below 2.5 GB, and the sign-off ended as
follows.

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 802 s
   PASS  electrical   19 of 19 items passed, 788 s
   PASS  power        4 of 4 items passed, 1403 s
   PASS  routing      6 of 6 items passed, 1466 s
   PASS  ir           2 of 2 items passed, 1672 s
           drop/VDD 0.6515 % (at most 1.6), drop/VSS 0.66358 % (at most 1.6)
   PASS  mutants      2 of 2 items passed, 1849 s
   PASS  lvs          11 of 11 items passed, 1864 s
   PASS  drc          3 of 3 items passed, 2023 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   OPEN  goals        7 of 8 items passed, 0 s
           fail power_mw: 243.71 (at most 221) [open: ...]
   PASS  faults       1 of 1 items passed, 268 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=243.71 period_ns=6.451 setup_slack_ns=0.188765 hold_slack_ns=0.079809
   SIGNOFF OPEN aldc_dre (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels

Every check but the goals passed, and the only open goal is the power goal
of release 1.1. The record check compared the figures that the recording
run on the same layout had written to ``runs/signoff.csv`` (section 4). The
hand-off check and the abstract compare passed in the first ``make signoff``
of the checkout, and the reset, scan, BIST and current-density checks in the
second, all on the same final netlist, with the following lines.

::

   hand-off check passed
   abstract build/aldc_dre/handoff/aldc_dre.lef matches tests/cases/abstract_1.0.txt: macro aldc_dre 5112.000 BY 1288.980, 340 pins (338 signal, 2 supply), 396 pin shapes
   BENCH PASS: no control output unknown in 200 cycles after reset
   BENCH chain 13 clk_core report length 1891, measured 1891,  529 bits compared,    0 mismatches
   BENCH chain 15 clk_buf  report length  466, measured  466, 1954 bits compared,    0 mismatches
   BENCH 20517.4 ns: BIST_PASS reads 0000ffff
   BENCH 20562.5 ns: BIST_FAIL reads 00000000
   worst ratio 0.662 of the LEF limit on Metal1, VDD at (3710.940, 1069.740); allowed 0.70
   current density check passed

All 16 chains shifted with 0 mismatches. The hand-off views gave the worst
setup and hold slacks of the flow's reports of the fill stage in both modes
at all three corners within 0.001 ns, and the 20 arcs compared per corner lay
within 8.0 ps of the block's own derated timing.


3 Release bars
==============

The sign-off with the release bars was run on that layout in the same checkout
(``signoff run signoff/aldc_dre.toml --release -j 6``, cores 0 to 9), beside
the last part of the extra-rule DRC run. It took 39.4 minutes and ended as
follows.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 567 s
   PASS  lvs          11 of 11 items passed, 1281 s
   PASS  drc          3 of 3 items passed, 1501 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  power        4 of 4 items passed, 1602 s
   PASS  routing      6 of 6 items passed, 1650 s
   PASS  ir           2 of 2 items passed, 1824 s
   PASS  mutants      2 of 2 items passed, 2093 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail power_mw: 243.71 (at most 221) [open: ...]
   PASS  faults       1 of 1 items passed, 262 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL aldc_dre (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels

Under the release bars an open item fails, so the power goal, open in the
whole run, fails here. Every other check passed with the same figures as the
whole run. Release 1.1 therefore does not reach SIGNOFF PASS, which the
release target asked for, and the miss is the power goal alone.

4 Recording run
===============

Before the fresh checkout, ``signoff run --only
power,slack,placement,size,exceptions,constrained,routing --record -D
layout=b18`` ran on a build of the same scripts whose DEF equals that of
run r27 byte for byte. It wrote 13 figures of ``runs/signoff.csv`` and left
the bench figures, which the locked bench and workload do not change, as
release 1.0 had them. The figures that moved are listed in the following
table, and commit ``68b84bd`` holds them.

==================  ============  ============
Figure              1.0 (r23)     1.1 (r27)
==================  ============  ============
power_mw            240.358       243.708
setup_slack_ns      0.37603       0.188765
hold_slack_ns       0.083667      0.079809
cell_area_um2       3.04912e+06   2.98137e+06
wire_length_um      1.13354e+07   1.17867e+07
==================  ============  ============

::

   PASS  power        4 of 4 items passed, 386 s
   PASS  slack        42 of 42 items passed, 440 s
   PASS  exceptions   3 of 3 items passed, 799 s
   PASS  constrained  19 of 19 items passed, 799 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared

5 Extra DRC rules and density
=============================

Two DRC runs of their own read the GDS of the release checkout, from scratch
copies of the configuration that differ only in ``extra_rules = true`` and
``patience = 12`` for the first and in ``density = true`` for the second.
Two earlier starts of the extra-rule run on a GDS of another build of the
same DEF, and one beside the whole run, were stopped for want of memory.

The extra-rule run (``--only drc -j 4``, cores 10 to 13) passed in 2.8
hours, with each of the six extra parts and the three main tables at 0
errors:

::

   PASS  drc          3 of 3 items passed, 10017 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The density run (``--only drc -j 4``, cores 0 to 3) passed the main rules
and every density rule but the chip's TopMetal2, as in release 1.0:

::

   FAIL  drc          3 of 4 items passed, 1652 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2556.00, 644.49) in aldc_dre

Its log gives Activ 36.43%, GatPoly 21.38%, Metal1 44.87%, Metal2 37.82%,
Metal3 36.16%, Metal4 43.99%, Metal5 52.67% and TopMetal1 46.10%, each
within its global limits, against 36.54%, 21.13%, 44.64%, 37.49%, 36.47%,
44.99%, 52.86% and 46.10% on the GDS of run r23. No window rule is broken.

6 Targets
=========

The targets of the release are set against release 1.0 in the following
table. The 1.0 figures come from the release run of 1.0 on the layout of run
r23 (``release_1.0.rst``) and its closure record (``r23_closure.rst``), and
the 1.1 figures from the whole run of section 2 on the layout of run r27
unless the row names another source.

===========================================  ==================  ==============  ==============  ======
Target                                       Limit               1.0 (r23)       1.1 (r27)       Met
===========================================  ==================  ==============  ==============  ======
Peak-window power                            <= 221 mW           240.36 mW       243.71 mW       no
Buffers and delay cells                      <= 27,000           34,089          26,784          yes
Setup, every mode and corner                 >= 0                +0.376 ns       +0.189 ns       yes
Hold, every mode and corner                  >= 0                +0.084 ns       +0.080 ns       yes
Static drop at the peak, per rail            <= 1.6%             0.65%           0.66%           yes
Current density at 1.25 times the peak       < 0.70 of the LEF   0.643           0.662           yes
Router violations and antennas               0                   0, 0            0, 0            yes
DRC main rules, LVS                          clean               clean           clean           yes
DRC extra rules                              clean               clean           clean           yes
Equivalence                                  proved              proved          proved          yes
BIST and scan on the final netlist           16 and 16           16 and 16       16 and 16       yes
Four-state reset check                       pass                pass            pass            yes
Line and branch coverage                     >= 1.0              99.0%, 98.2%    99.0%, 98.2%    yes
Mutants caught                               >= 1.0              29 of 30        29 of 30        yes
Encoding rate                                >= 155 MB/s         155.01          155.01          yes
Same outline, pins, taps and grid            as 1.0              -               same            yes
clk_core skew, slow corner                   <= 0.288 ns         0.288 ns        0.431 ns        no
SRAM read lead                               >= 0.4 ns           0.423 ns        0.396 ns        no
Whole sign-off                               SIGNOFF PASS        PASS            OPEN            no
Release bars                                 SIGNOFF PASS        PASS            FAIL, power     no
CI on a clean clone                          <= 30 min           35.1 min        23.5 min        yes
===========================================  ==================  ==============  ==============  ======

The whole run is OPEN only through the power goal. The outline, pins, tap
straps and grid are shown to be those of release 1.0 by
``scripts/compare_abstracts.py``, which compares the PIN and supply sections
of the new abstract with ``tests/cases/abstract_1.0.txt`` and failed with
``pin clk_buf: changed shape`` on a copy with one pin moved by 0.48 um
(``r24_recovery.rst``, section 4).

7 Before and after by cause
===========================

The buffers and delay cells of the two layouts by cause are listed in the
following table, from ``make buffer-report`` on each final layout with the
power of its own sign-off run (section 5 of ``r23_closure.rst`` for r23,
the whole run of section 2 for r27). The classes of r23 were set before the
planned trees existed, so the byte broadcast and scan_en buffers of r23 sat
in its synthesis and design-repair classes. The r23 figures for those two
trees come from the one-off trace of section 11.1 of the plan.

===============================  ==============  ==============  ==============  ==============
Cause                            r23 cells       r27 cells       r23 power mW    r27 power mW
===============================  ==============  ==============  ==============  ==============
Clock trees                      6,883           4,700           42.32           41.54
Byte broadcast                   6,441           4,606           34.3            38.68
scan_en                          5,101           3,909           small           0.001
Hold repair                      2,767           1,131           0.59            0.32
Restart tree                     295             295             0.08            0.09
Port buffers                     317             317             0.33            0.34
Other synthesis and repair       12,285          11,826          about 6         6.31
Total buffers and delay cells    34,089          26,784          83.85           87.28
Peak-window power, whole block   -               -               240.36          243.71
===============================  ==============  ==============  ==============  ==============

The r27 row for other synthesis and repair adds its synthesis (4,236),
design repair (5,826), setup repair (1,628) and ECO repair (136) classes.
The r23 row is its total less the rows above it, and its power is the plan's
estimate. Cell area of the buffers and delay cells fell from 344,761 to
281,348 um2, and the cell area without fill and macros from 3.049 to
2.981 mm2.

What each change gained or cost is as follows.

* Clock trees. The merged row leaves and the removal of unloaded buffers took
  the clock buffers from 6,883 to 4,700, and no clock buffer is left without
  a load (17 in r23). The power of the trees moved only from 42.32 to
  41.54 mW, because most of it is the switching of the 6,370 ungated
  flip-flop clock pins and of the trunk wires, which the change does not
  touch. Skew and SRAM lead got worse (section 8).
* Hold cells on scan paths. The scan order by clock leaf put neighbours in a
  chain on one leaf, and the hold repair cells fell from 2,767 to 1,131. The
  16 chains keep their lengths (1,890 or 1,891 flip-flops on clk_core and
  466 on clk_buf), and ``tests/cases/scan_chains.hex`` came out of its
  generator unchanged.
* scan_en. The planned tree has 3,909 buffers against the 5,101 of slew
  repair in r23 and the 3,920 that the plan expected. Its buf_2 leaves
  take 38,581 um2 against 37,021 um2 in r23, so the tree saves cells and not area. Its power is nil, since
  scan_en holds still in both modes.
* Byte broadcast. The planned tree has 4,606 buffers against 6,441 in r23,
  two below the balanced count of 4,608. Its power rose from 34.3 to
  38.68 mW: the switching of the 32,768 loads stays, and the tree's wires
  from leaves placed at the centres of their load groups are longer than
  the synthesis tree's. No RTL change was made.
* Power recovery by sizing. ``repair_timing -recover_power`` at global route
  changed no cell in run r28, since setup was still -0.122 ns there. Taken
  together with the buf_4 leaves in r26, it ended 2.2 mW above r27. It is not
  in the flow.

8 Misses and their causes
=========================

Power. The flip-flops, the compare XOR gates, the SRAMs and the load of the
byte broadcast take about 164 mW, which no change of buffering reaches, and
the clock tree's own buffers take 18.6 mW of its 41.5 mW. The 22.7 mW that
the goal needs would take half of the clock buffers' power or a change of
the RTL, such as fewer registers in the compare rows or a byte broadcast that
reaches only the rows that compare (``r24_recovery.rst``, section 3.2).

Skew. On the r27 layout 138 clk_core flip-flops arrive later than 2.886 ns,
the arrival at which the skew would meet 0.288 ns over the earliest
flip-flop (2.598 ns). All lie behind six clock gates: the hold_first
registers of channel 1's rebuild FIFO (up to 3.029 ns), 58 registers of
channel 1's BIST collars behind the BIST clock gate, the BIST result
registers (26), the interrupt enable
register (15), and a few behind the replay and hold_second gates of
channel 1. The hold_first gate drives a three-level subtree whose
registers lie on two sides of the strip, 550 um apart, and the branch to
the far side takes 0.35 ns in one stage. The tree builder balances gated
branches against free ones only coarsely (``r24_recovery.rst``, section
3.3), and the attempts r24 (a skew bound at the tree), r25 (late branches
moved up their trees) and r26 (buf_4 leaves) gave 0.368, 2.067 and
0.319 ns. The figures come from a timing session of the slow corner on the
final database of the r27 scripts, with the clock report's extraction and
constraints.

SRAM lead. Port B of bank 0 of channel 1's output FIFO is clocked at
2.090 ns on clk_buf, ten cells down its tree, and its earliest capture
flip-flop at 2.486 ns, 0.396 ns later. The clock-tree stage aims at 0.45 ns,
and the routed wires took 0.054 ns of it. The capture flip-flops lie below
the clk_buf mean arrival (2.519 ns), so a later leaf for them, or an earlier
tap for the macro pin, would meet the 0.4 ns; neither was tried in this
release.

9 Hand-off views
================

The three defects of the 1.0 views are fixed in release 1.1.

* The timing models' clock-to-output arcs carry the 5% derate. On the r27
  views the slow model gives 4.109 ns for the late rise of ``cmp_data[0]``
  against 3.916 ns nominal, and the hand-off check fails with ``NOT
  DERATED`` on an output arc that matches the nominal time, as it did on a
  nominal copy of the r26 slow model (``r24_recovery.rst``, section 4).
* The port budgets name reference pins that the hand-off constraints fix
  once on the layout, so the sessions of the three corners count from the
  same registers. On the r27 views the check sessions and the model
  sessions gave the same worst slacks at every corner: 0.405 / 0.215 ns
  (slow), 1.391 / 0.144 ns (typical) and 1.924 / 0.097 ns (fast), setup and
  hold, as the r26 views had at their own figures.
* The README names releases by commit and says how release 1.0 is rebuilt.

Each model was written in a session of its own corner, with that corner's
libraries alone.

10 Open, not run and weaknesses
===============================

* The power goal, the clk_core skew and the clk_buf SRAM read lead stay in
  ``signoff/pending`` with their best figures and causes (section 8). The
  skew and the lead are limits of the plan that release 1.0 met. Every check
  of the sign-off command that passed in release 1.0 passes in release 1.1,
  and only the power goal, which release 1.1 added, is open there.
* The TopMetal2 density row stays in ``signoff/pending``, as in release 1.0.
* The flow's setup slack fell from +0.440 to +0.405 ns with the fill
  extracted, and the sign-off's from +0.376 to +0.189 ns, on a path inside
  channel 1's position encoder. Global route of r27 ended with 401 tracks of
  overflow against 140 in r23, which detailed routing cleared with 0
  violations.
* The planned scan_en tree saves cells but not area (section 7).
* No attempt was made to fix the skew or the lead by an ECO on the routed
  database; section 8 names the registers and pins that one would move.
* Release 1.1 was built and checked on one host; the extra-rule DRC ran on
  the GDS of the release checkout, beside the CI pass and the release run.
