.. ----------------------------------------------------------------------------
.. release_1.0.rst : release 1.0 of the block
.. ----------------------------------------------------------------------------

=====================================
Release 1.0
=====================================

1 Build
=======

Release 1.0 is the layout of run r23 built from commit ``4f5bb05``. A fresh
checkout of that commit, with the locked limits beside it and an empty build
folder, ran ``make signoff`` (flow on cores 7 to 14 with eight threads). It
took 92.0 minutes and rebuilt the layout and the hand-off views, as listed in
the following table.

===========================  ====================================  ==================
File                         md5                                   Against run r23
===========================  ====================================  ==================
``final.def``                ``d84f2e8a78c4ac685d840c970ed3a426``  equal
``handoff/aldc_dre.v``       ``e09a2e3e38c3f9cfb7898b213d57cbcf``  equal
``final.gds``                ``2bcefd5ca8abb092fb9df4aef6fda36c``  differs
===========================  ====================================  ==================

The GDS differs from the one of run r23 as every stream of it does, since the
writer stamps the date into the library and cell headers. The DRC and LVS of
both runs below read this GDS.

2 Whole sign-off
================

The whole run of ``make signoff`` ended as follows, with the lock check
applicable and passed.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1268 s
   PASS  ir           2 of 2 items passed, 2166 s
   PASS  routing      6 of 6 items passed, 2368 s
   PASS  lvs          11 of 11 items passed, 3216 s
   PASS  drc          3 of 3 items passed, 3728 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 611 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aldc_dre: 31 passed; not applicable: frozen, rebuilt, levels

The project's own checks ran in the same ``make signoff`` on the same layout
and passed, with the following lines.

::

   BENCH PASS: no control output unknown in 200 cycles after reset
   BENCH chain 13 clk_core report length 1891, measured 1891,  529 bits compared,    0 mismatches
   BENCH chain 15 clk_buf  report length  466, measured  466, 1954 bits compared,    0 mismatches
   BENCH 20517.4 ns: BIST_PASS reads 0000ffff
   BENCH 20562.5 ns: BIST_FAIL reads 00000000
   worst ratio 0.643 of the LEF limit on Metal1, VDD at (1410.102, 238.140); allowed 0.70
   current density check passed
   hand-off check passed

All 16 chains shifted with 0 mismatches. The hand-off views gave the same
worst setup and hold slack as the flow's reports of the fill stage in both
modes at all three corners (0.000 ns apart), and each of the 20 port arcs
compared per corner lay within 10 ps of the block's own timing.

3 Release bars
==============

The sign-off with the release bars was run on that layout in the same checkout
(``signoff run signoff/aldc_dre.toml --release``, cores 0 to 13). It took
66.7 minutes and ended as follows.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1224 s
   PASS  ir           2 of 2 items passed, 2279 s
   PASS  routing      6 of 6 items passed, 2355 s
   PASS  lvs          11 of 11 items passed, 3009 s
   PASS  drc          3 of 3 items passed, 3479 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 503 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_encode_mbps=155.01 ... die_area_um2=6.5893e+06 ... power_mw=240.36
            period_ns=6.451 setup_slack_ns=0.37603 hold_slack_ns=0.083667
   SIGNOFF PASS aldc_dre: 31 passed; not applicable: frozen, rebuilt, levels

Nothing open stopped the bars. The record check found all 18 figures within
2% of ``runs/signoff.csv``, and they equal its values, so the file holds the
release run's figures. The command refuses ``--release`` with ``--record``,
and a separate recording run would have written the same values.

4 Figures against the README
============================

The release figures are set against those that the README gave before the
release, from the whole run r23, in the following table.

=====================================  ==================  ==================
Figure                                 README (r23)        Release 1.0
=====================================  ==================  ==================
Setup slack, func, slow corner         +0.376 ns           +0.376 ns
Hold slack, fast corner                +0.084 ns           +0.084 ns
Power at the peak window               240.36 mW           240.36 mW
Static drop, VDD and VSS               0.62%, 0.65%        0.62%, 0.65%
Current density, worst ratio           0.643 (Metal1)      0.643 (Metal1)
Encoding rate                          155.01 MB/s         155.01 MB/s
Die area                               6.589 mm2           6.589 mm2
Line and branch coverage               99.0%, 98.2%        99.0%, 98.2%
Mutants caught                         29 of 30            29 of 30
Scan chains, BIST macros               16, 16              16, 16
=====================================  ==================  ==================

Every figure is equal, as the byte-equal DEF leads one to expect.

5 Open and not run
==================

The TopMetal2 density row stays in ``signoff/pending``. The block holds no
TopMetal2, the chip's layer, and the kit's global rule asks for 25% of it
over the whole chip. The release bars do not judge it, because the
configuration leaves the density rules out as a chip-level check. The extra
DRC rules were not run in the release, which leaves them out above 10,000
cells, and they passed on the GDS of run r23 in a run of their own. The
weaknesses that the closure record and the integration notes list stay as
they are, among them the 17 unloaded clock buffers, the nominal clock-to-output
arcs of the timing models and a port-budget reference pin that can change
between sessions at the typical corner.
