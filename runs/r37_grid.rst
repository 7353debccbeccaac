.. ----------------------------------------------------------------------------
.. r37_grid.rst : Metal1 current density beside the inner taps, runs r37 to r39
.. ----------------------------------------------------------------------------

=========================================================
Current density beside the inner taps, runs r37 to r39
=========================================================

1 Summary
=========

On the layout of release 1.2 (run r36) the project's current-density script
found 0.728 of the LEF limit on one Metal1 rail of VDD, at (1668.945,
653.940) um, against 0.70 and the 0.662 of release 1.1. The rail piece lies
just east of the first regular TopMetal1 strap east of tap 1, and it carries
half of the current of the 19 match and equal flip-flops of channel 0 that
the placement put on its segment, on top of the rails' share of the tap's
east-west current. Release 1.1 had other cells there. A TopMetal1 pair in the
middle of each rail segment just outward of the three inner taps' first
regular straps halves those segments. Built with the grid (run r37), the
pairs changed the placement and cost 1,751 buffers. Built at the start of
global routing (run r39), they keep the placement and the clock trees of r36,
and the script reads 0.570. Run r38 joined the rails to the tap straps by
mistake and is not used. Run r39 is the layout of release 1.3.

2 Trace
=======

The drop analysis of the whole sign-off run on r36, at 1.25 times 244.61 mW,
puts 0.256 mA (unscaled) through the rail at x = 1668.4 to 1677.1 um, y =
653.94 um, whose width is 0.44 um. The regular straps that feed it stand at x
= 1666.4 and 1922.0 um, and the cells on the two rows that share the rail
between them draw 270 uA at the peak. The five Metal1 items over 0.70 all lie
on this piece. The next worst, 0.686, lies on a rail just west of the strap
at x = 2433.2 um, the first regular strap west of tap 2.

Which cells draw the current was found by solving the r36 grid again with the
sign-off's loads split in two, with the same solver and layer resistances as
the sign-off's drop analysis, by scratch scripts that are not kept. The grid
is linear, so the two parts add up to the whole: the 95 cells on that
segment give 0.132 mA of the 0.256 mA, and every other load 0.124 mA, the
rails' share of the current that flows east from tap 1 beside Metal5. The
segment's load is listed by kind in the following table.

======================================  =====  ==========  ======
Cells on the rail segment               Cells  Power (uW)  Share
======================================  =====  ==========  ======
Match and equal flip-flops of channel   19     242.0       74.7%
0, segment blocks 19 and 20
Clock-tree leaf buffers                 2      30.5        9.4%
Other flip-flops (token_byte[7] and     2      30.0        9.3%
one segment flag)
Logic and buffers                       72     21.7        6.7%
======================================  =====  ==========  ======

Against release 1.1, a build of its commit that rebuilt the r27 DEF byte for
byte was run through the sign-off command's drop analysis alone. Its script
figure is again 0.662, and the same rail segment held 152 uA of load, and its
rail 0.134 mA, against 270 uA and 0.256 mA in r36. The 552 match and equal
flip-flops of channel 0's segment blocks 19 and 20 lay between x = 1097 and
1655 um in r27 (mean 1209 um), west of tap 1, and between x = 1547 and 2007
um in r36 (mean 1785 um), 576 um further east, across the segment. None of
the register port's registers, the buf_8 output drivers or the collars'
port B capture flip-flops sits on the segment, and the clock tree puts two
of its leaf buffers there. The global placement of the repaired netlist,
with the register port's registers fixed beside their pins, moved the match
array; which of the two moved it was not isolated.

The worst Metal1 piece of every release lies beside the first regular strap
outward of an inner tap: 0.643 at x = 1410 um, west of tap 1, in release 1.0
(run r23), 0.662 at x = 3711 um, east of tap 3, in release 1.1, and 0.728 at
x = 1669 um, east of tap 1, in release 1.2. There the rail carries the
largest share of the east-west current, and the figure follows whichever
cells the placement puts on the segment.

3 Mend
======

A TopMetal1 pair of 4 um straps, VDD 5 um east and VSS 5 um west of x = (4k
+ 1) and (4k + 3) twentieths of the die width for k = 1 to 3, stands in the
middle of each of the six segments, one pitch from each inner tap. It joins
the rails by via stacks and Metal5 by TopVia1, and it is no pin: the chip
reaches the block at the tap straps alone, and the abstract's TopMetal1
obstruction covers the pairs. With the sign-off's r36 loads on the r36
layout and these pairs added, the same scratch solve gave 0.571 on VDD and
0.517 on VSS, against 0.728 and 0.639.

Run r37 built the pairs in the grid stage, before the tap straps. The
routability-driven global placement reads the routing capacity that their
via stacks take, and it placed the design anew: the flip-flops moved by 5.2
um at the median. Its whole sign-off run passed every check but the power
goal, with the script at 0.598, but it held 28,551 buffers and delay cells,
1,751 more than r36 and above the 27,000 of the buffer target, and setup at
sign-off fell to +0.225 ns. It is not used.

Run r38 built the pairs at the start of the global-route stage, after the
clock tree, with the placement and trees of r36. By then the tap straps
exist, and pdngen joined the rails to them too, which the grid forbids
(section 8 of the plan). Its script read 0.872 beside tap 3. It is not used.

Run r39 builds them at the same point and then removes the via stacks and
their pads that pdngen puts on the rails under the tap straps (7,723 shapes),
and checks that every shape of both nets is still connected
(``flow/pdn_inner.tcl``). Its placement picture equals that of r36, and its
clock trees hold the same 4,683 and 287 buffers.

4 Results
=========

The figures of r39 against r36 are listed in the following table. Those of
r39 come from the recording run on its layout (``signoff run --only
power,slack,placement,size,exceptions,constrained,routing,ir --record``),
the current-density script on that run's drop analysis, ``make
clock-report``, ``make buffer-report`` and the hand-off check; those of r36
from the whole run of ``r29_repairs.rst``.

=======================================  ==================  ================  ================
Target                                   Limit               1.2 (r36)         1.3 (r39)
=======================================  ==================  ================  ================
Current density at 1.25 times the peak   < 0.70 of limit     0.728             0.570
Setup at sign-off, slow corner           slack >= 0          +0.271 ns         +0.234 ns
Setup in the flow with the fill          slack >= 0          +0.427 ns         +0.404 ns
Hold at sign-off                         slack >= 0          +0.081 ns         +0.078 ns
Peak-window power                        <= 221 mW           244.61 mW         244.73 mW
Buffers and delay cells                  <= 27,000           26,800            26,743
clk_core skew, slow corner               <= 0.288 ns         0.436 ns          0.454 ns
clk_core skew, fast corner               -                   0.262 ns          0.274 ns
clk_buf skew, slow corner                <= 0.221 ns         0.416 ns          0.382 ns
clk_buf skew, fast corner                -                   0.256 ns          0.235 ns
SRAM read lead, earliest capture         >= 0.4 ns           0.345 ns          0.361 ns
Static drop at the peak window           <= 1.6% per rail    0.67%, 0.64%      0.61%, 0.59%
Worst tap drop at 1.25 times the peak    <= 2% per rail      0.837%            0.760%
Metal5 and TopVia1 current density       < 0.70 of limit     0.321, 0.138      0.286, 0.114
Hand-off arcs against the block          within 10 ps        6.5 ps            5.2 ps
Signal wire length                       -                   11.780 m          11.800 m
=======================================  ==================  ================  ================

The pairs put no other rail over the limit. The worst Metal1 pieces of r39,
at 0.570 and then 0.528 of the limit, lie on the rail of r36's worst piece,
at x = 1669 um beside the regular strap and at x = 1805 um beside the new
VDD strap at x = 1794.2 um, and 28 pieces of VSS and 28 of
VDD stand above 0.45. No via under a tap strap reaches a rail (none of the
drop analysis's Metal1 to Metal2 pieces lies under one), and the Metal1
column of the tap table stays at 0.456 or less.

5 Worse figures and their causes
================================

The placement and the clock trees are those of r36, so every change comes
from global and detailed routing around the 1,548 new via stacks, from the
repairs on those wires and from the metal fill that follows them.

* Setup at sign-off falls by 37 ps to +0.234 ns. The worst path runs from
  the register port's address register to the enable of channel 0's
  index-count clock gate, and its last net, 321 fF behind an inv_2, has a
  slew of 1.03 ns at the slow corner. The flow's fill-aware figure falls by
  23 ps to +0.404 ns, on channel 0's rebuild decoder.
* Hold at sign-off falls by 3 ps to +0.078 ns, at the fast corner, from a
  collar step register of channel 1's record index to its macro.
* Power rises by 0.12 mW to 244.73 mW: switching power +0.17 mW, internal
  power -0.05 mW. The signal wires are 20 mm longer, with 111 mm more on
  Metal3 and 99 mm less on Metal5, whose tracks the TopVia1 and Metal5 pads
  of the new stacks take.
* clk_core skew rises by 18 ps to 0.454 ns at the slow corner and by 12 ps to
  0.274 ns at the fast one. The latest flip-flops are channel 0's shadow
  history read registers, as in r36, behind the same buffers, and their
  routed clock wires, near x = 360 um and far from any new pair, arrive 17 ps
  later; the earliest arrival is unchanged within 2 ps.

No attempt to win these back was made, since each would need a new layout and
a new run of the extra DRC rules. Every bar met in release 1.2 is met.

6 Variants kept outside the build
=================================

The two layouts that release 1.3 does not use are kept as patches, outside
the build and CI, in ``runs/r37_grid/``. Each applies with ``git apply`` to
commit ``322fdcb`` and to the release commit of release 1.3.

==============================  ====================================================
Patch                           Change
==============================  ====================================================
``r37_pairs_in_grid.patch``     Builds the pairs in ``flow/pdn.tcl``, between the
                                core grid and the tap straps, and not before global
                                routing (run r37)
``r38_no_removal.patch``        Leaves in the via stacks that pdngen puts on the rails
                                under the tap straps (run r38)
==============================  ====================================================

Neither patched flow was run again to compare its DEF with that of its run.

7 Release checks
================

A fresh clone of commit ``5faa93e``, beside the locked limits and with an
empty build folder, ran ``make signoff SIGNOFF_CONFIG="signoff/aldc_dre.toml
--release -j 2"`` on cores 0 to 12: the flow on cores 0 to 7 with eight
threads, the project's own checks, the sign-off with the release bars, and
the current-density script on its drop analysis. The sign-off ran two checks
at a time, so that the extra-rule DRC of this section could run beside it.
The flow rebuilt the r39 DEF byte for byte (md5
``e10f5db6f2dcc113b7a34d736192bb65``). The own checks passed:

::

   hand-off check passed
   abstract build/aldc_dre/handoff/aldc_dre.lef matches tests/cases/abstract_1.0.txt: macro aldc_dre 5112.000 BY 1288.980, 340 pins (338 signal, 2 supply), 396 pin shapes
   BENCH PASS: no control output unknown in 200 cycles after reset
   fault-check: PASS
   BENCH chain 13 clk_core report length 1926, measured 1926,  529 bits compared,    0 mismatches
   BENCH chain 15 clk_buf  report length  466, measured  466, 1989 bits compared,    0 mismatches
   BENCH 20517.4 ns: BIST_PASS reads 0000ffff
   BENCH 20562.5 ns: BIST_FAIL reads 00000000

All 16 chains shifted with 0 mismatches.

The sign-off with the release bars ended in SIGNOFF FAIL on the power goal
alone, and the record check passed against the figures that the recording
run of section 4 had written:

::

   PASS  lvs          11 of 11 items passed, 1569 s
   PASS  slack        42 of 42 items passed, 4526 s
   PASS  drc          3 of 3 items passed, 4615 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 8201 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail power_mw: 244.73 (at most 221)
   PASS  faults       2 of 2 items passed, 775 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL aldc_dre (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels
   worst ratio 0.570 of the LEF limit on Metal1, VDD at (1668.945, 653.940); allowed 0.70
   current density check passed

Its figures equal those of the recording run: setup +0.234 ns, hold +0.078
ns, power 244.73 mW, 155.01 MB/s, line and branch coverage 99.0% and 98.4%,
29 of 30 mutants caught. This run is the whole run of release 1.3; no
separate run without the release bars was made. It took 2.5 hours with two
checks at a time, against about 45 minutes for a whole run with the default.

Two DRC runs of their own read the r39 GDS of the working tree, whose DEF is
that of the fresh clone, from scratch copies of the configuration that differ
only in ``extra_rules = true`` and ``patience = 12`` for the first and in
``density = true`` for the second. Earlier starts of both beside whole and
recording runs were stopped for want of memory.

The density run (``--only drc -j 3``) passed the main rules and every
density rule but the chip's TopMetal2, as in releases 1.0 and 1.1:

::

   FAIL  drc          3 of 4 items passed, 1907 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2556.00, 644.49) in aldc_dre

Its log gives Activ 36.50%, GatPoly 21.27%, Metal1 44.80%, Metal2 37.79%,
Metal3 36.04%, Metal4 44.63%, Metal5 51.74% and TopMetal1 45.69%, each
within its global limits. No window rule is broken.

The extra-rule run (``--only drc -j 2``, cores 13 and 14) started at 13:40
beside the recording run of section 4. Its three main tables passed (0
items), and the flat part with the extra rules had run for 3.6 hours, against
3.0 hours on the r23 GDS, and had not finished when this record was written.
The extra rules are therefore not shown met on release 1.3.

A CI pass on a clean clone of release 1.3 was not made. In the fresh clone,
``make check-flow check-floorplan early`` passed after the release run, and
its ``make signoff`` holds the bench, layout, scan, BIST and equivalence
checks of CI.
