.. ----------------------------------------------------------------------------
.. r23_fill_density.rst : fill shapes for the global metal density
.. ----------------------------------------------------------------------------

===============================================
r22 and r23: fill shapes for the global density
===============================================

1 Cause
=======

With the fill of run r21, the kit's density rules failed on the global
minimum of Metal2 (34.14%) and Metal3 (34.66%) against 35%
(``r21_fill.rst``, section 4). The fill stage used three shapes, 5 by 2, 2 by 2
and 4 by 1 um. Because the fill tool lays each shape in a grid over each free
area and keeps only whole shapes, a gap between routed wires that is too
short or too narrow for the next shape stays empty. The hand-off abstract
closes every layer that the block uses over the whole die, so the chip can't
add fill inside the block.

2 Probe
=======

The fill tool was run on the r21 ECO database with other shape lists, and
the fill area was summed by layer. No rule was checked in the probe. The
following table gives the fill on Metal2 and Metal3 as a share of the die.

=====================================================  =======  =======
Shapes tried, in order (um)                            Metal2   Metal3
=====================================================  =======  =======
5x2, 2x2, 4x1 (run r21)                                18.62%   13.30%
5x2, 4x2, 3x2, 2x2, 2.5x1.6, 2.9x1.4, 3.4x1.2, 4x1     19.99%   14.70%
5x5 and 10x2 ahead of the second, 6x1, 5x1 (r22)       21.32%   14.78%
20x2, 2.25x1.8 and 10x1 added to the third             19.46%   13.97%
5x5, 5x4, 5x3, 4x4 ahead of the second, 5x1 (r23)      21.98%   15.12%
=====================================================  =======  =======

The narrow shapes of 1.2 to 1.6 um, each of at least 4 um2, fit the gaps
between wires that the 2 um shapes miss. The square shapes fill open ground
with less lost space. Shapes of 20 um took areas that smaller ones fill
better.

3 Runs
======

Run r22 used the third list of the table. Its flow passed (setup +0.444 ns
with the fill extracted, 0 router violations, 0 antenna violations), and the
GDS read Metal2 36.81% and Metal3 36.12%. The whole sign-off run failed the
main DRC rules on Metal1 to Metal5:

::

   FAIL  drc          3 of 8 items passed, 1467 s
           fail rule/M1Fil.a2: 28132 of '5.18. M1Fil.a2 : Max. Metal1:filler width is 5.0 um'
           fail rule/M2Fil.a2: 14368 of '5.18. M2Fil.a2 : Max. Metal2:filler width is 5.0 um'
           ...
           fail rule/M5Fil.a2: 28330 of '5.18. M5Fil.a2 : Max. Metal5:filler width is 5.0 um'

The rule holds each side of a filler shape to 5 um, and the 10 by 2 and 6 by 1
um shapes break it. The slack, electrical, drop, routing and LVS checks had
passed. Run r23 drops those two shapes and adds 5 by 4, 5 by 3 and 4 by 4 um
ahead of 5 by 2. A count of the filler shapes on the GDS found none over 5 um
on Metal1 to Metal5 and none over 10 um on TopMetal1, where the same count on
the r22 GDS found 27,510 on Metal1. The stages up to detailed routing
rebuilt the routed DEF of run r21 byte for byte, since the fill rules now lie
in a file that only the ECO and fill stages read.

4 Results
=========

The whole sign-off run r23 ended in SIGNOFF PASS with 30 checks passed, in
the functional and shift modes at the slow, typical and fast corners, and
wrote its figures to ``runs/signoff.csv``.

::

   PASS  slack        42 of 42 items passed, 492 s
   PASS  ir           2 of 2 items passed, 1016 s
   PASS  lvs          11 of 11 items passed, 1230 s
   PASS  drc          3 of 3 items passed, 1376 s
   SIGNOFF PASS aldc_dre: 30 passed; not applicable: frozen, rebuilt, levels, record

The main figures of runs r21 and r23 are compared in the following table.

==================================  ==============  ==============
Figure                              r21             r23
==================================  ==============  ==============
Setup, sign-off, slow corner        +0.376 ns       +0.376 ns
Hold, sign-off, fast corner         +0.084 ns       +0.084 ns
Setup, flow with the fill           +0.415 ns       +0.440 ns
Hold, flow with the fill            +0.095 ns       +0.096 ns
Cells and macros, no fill cells     152,149         152,206
ECO cells added, first pass         939             995
Power at the peak window            240.37 mW       240.36 mW
Static drop, VDD and VSS            0.62%, 0.65%    0.62%, 0.65%
Current density, worst ratio        0.643           0.643
Metal2 and Metal3, global density   34.14%, 34.66%  37.49%, 36.47%
==================================  ==============  ==============

The sign-off slacks hardly move, because the sign-off extraction leaves the
fill out (``r21_fill.rst``, section 2). The flow, which counts the fill,
reads setup 0.025 ns better than in r21, with 18% more fill on Metal2, after
the ECO stage's repair on the wires extracted with that fill.

The DRC run with the kit's density rules (``--only drc`` from a scratch copy
of the configuration with ``density = true``) on the GDS of run r23 passed
the main rules and every density rule but the chip's TopMetal2:

::

   FAIL  drc          3 of 4 items passed, 1772 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2556.00, 644.49) in aldc_dre

Its log gives Activ 36.54%, GatPoly 21.13%, Metal1 44.64%, Metal2 37.49%,
Metal3 36.47%, Metal4 44.99%, Metal5 52.86% and TopMetal1 46.10%, each
within its global limits. No window rule is broken.

The scan shift simulation (16 chains, 0 mismatches), the BIST simulation of
the final netlist (16 of 16 macros), the current-density check (worst ratio
0.643 on Metal1 beside tap 1), the flow check, the hand-off views and the
equivalence proof of the fill stage's netlist passed on the r23 layout.

5 Extra DRC rules
=================

The sign-off DRC was run alone on the GDS of run r23 (``--only drc``, 4
cores, ``-D layout=r23``) from a scratch copy of the configuration that
differs only in ``extra_rules = true`` and ``patience = 12``. The extra rule
set holds the filler rules that the main set leaves out, among them the
smallest filler width (MnFil.a1), the filler spacing (MnFil.b) and the space
to the TRANS layer (MnFil.d) on Metal1 to TopMetal1. The run passed in 3.1
hours:

::

   PASS  drc          3 of 3 items passed, 11016 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Each of the six extra parts and each of the three main tables reported 0
errors. Their run times are compared with those of the r18 GDS, which held no
fill, in the following table.

===================================  ==========  ==========
Part                                 r18         r23
===================================  ==========  ==========
Extra part 1 (front end, flat)       9,667 s     10,685 s
Extra parts 2 to 6, longest          3,793 s     3,796 s
Extra part with the filler rules     not known   1,165 s
Main tables, back end                866 s       955 s
Main tables, front end               843 s       948 s
Main tables, wells                   493 s       524 s
===================================  ==========  ==========

The filler part is the sixth. Its time was not noted for r18.

6 Not checked
=============

The density rules and the extra rules ran in DRC runs of their own, not in
the whole sign-off run, whose configuration leaves both out. No check has
read the inside of the SRAM macros, which the DRC treats as black boxes.
The sign-off timing leaves the fill out, as in run r21, and rests on the
flow's fill-aware figure for it. Floating fill was not modelled, and the
router's extraction takes the fill as grounded metal. The slow-corner SPEF of
the r23 hand-off views, written from the database that holds the 689,902
fill shapes, has 153,118 nets. A count of its coupling capacitances, made
once from the shell and not kept as a check, found every one joining two
nodes of the design's nets, cell pins or ports, and no node of the fill.
Because the fill took 0.16 ns of setup slack in the flow (run r19), the
extraction counts it, and each wire's capacitance to the fill is written as
capacitance to ground.
