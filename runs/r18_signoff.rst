.. ----------------------------------------------------------------------------
.. r18_signoff.rst : whole sign-off runs on r16 and r18
.. ----------------------------------------------------------------------------

=========================================
r16 to r18: whole sign-off in both modes
=========================================

1 Cause
=======

The whole sign-off run on the routed layout of r16, in the functional and
shift modes at the slow, typical and fast corners, ended in SIGNOFF FAIL with
28 checks passed. Setup failed at the slow corner in the functional mode on
one endpoint, and the electrical check failed. The flow's own report after the
ECO stage had read +0.229 ns on the same layout.

::

   slack  max  setup  -0.101548  channel[1].unit.encoder.pos_encoder.group_index[3][3]$_DFF_P_/D
                                 from channel[1].unit.encoder.pos_encoder.segment_any[24]$_DFF_P_/Q

The path ends in a nand4_1 that drives 103.6 fF with a 1.9 ns slew. The
sign-off command takes the extraction rules' nominal capacitance times 1.12
as the maximum RC at the slow corner, and the flow extracts at the nominal
value, so the weak gate read 0.33 ns later at sign-off. The same factor puts
nets that the flow sees just under the Liberty's 300 fF limit above it. The
r16 electrical report was not kept, so its lines are not
quoted here.

2 Fixes
=======

Run r17 raised the ECO stage's setup margin from 0.2 to 0.4 ns. Sign-off
slack then passed (42 of 42 items, setup +0.171 ns, hold +0.094 ns), and the
electrical check failed on two nets at the slow corner in both modes:

::

   max capacitance  _160099_/Y                                                          316.0 fF  (limit 300)
   max capacitance  channel[1].unit.rebuild_fifo.capture_bank[0].captured[8]$_DFF_P_/Q  301.2 fF  (limit 300)

Run r18 adds a capacitance and slew repair with 15% in hand ahead of the setup
repair in the ECO stage. It found four nets over that margin, resized six
cells and inserted three buffers. The ECO added 457 cells and routed 881 nets
again, with 0 router violations and 0 antenna violations.

3 Results
=========

The runs are compared in the following table. The r16 and r18 figures are from
whole sign-off runs, the r17 figures from a run of the slack and electrical
checks alone. Flow figures are the ECO stage's own report.

==========================  ==========  ==========  ==========
Figure                      r16         r17         r18
==========================  ==========  ==========  ==========
ECO setup margin            0.2 ns      0.4 ns      0.4 ns
ECO capacitance repair      no          no          15%
Flow setup, slow            +0.229      +0.359      +0.359 ns
Flow hold, fast             +0.092      +0.092      +0.092 ns
Sign-off setup              -0.102      +0.171      +0.171 ns
Sign-off hold               +0.094      +0.094      +0.093 ns
Electrical                  fail        2 nets      pass
Verdict                     FAIL        -           PASS
==========================  ==========  ==========  ==========

The worst slack of the r18 sign-off run in each mode and corner is listed in
the following table, in ns.

======  ======  ======  ======  =========  ========
Mode    Corner  Setup   Hold    Recovery   Removal
======  ======  ======  ======  =========  ========
func    slow    +0.171  +0.271  +1.118     +0.565
func    typ     +1.656  +0.179  +2.696     +0.296
func    fast    +2.165  +0.093  +3.011     +0.158
shift   slow    +0.443  +0.271  +17.216    +0.565
shift   typ     +2.956  +0.179  +19.724    +0.296
shift   fast    +4.247  +0.093  +21.134    +0.158
======  ======  ======  ======  =========  ========

The routed layout of r18 is shown below, with the macros in dark grey, cells
in grey, the match arrays in blue, the clock tree in amber, the Metal5 straps
in green and the TopMetal1 straps in red. The picture is made again from the
layout of run r23, which differs from r18 only where the ECO and fill stages
changed cells and nets.

.. image:: layout_final_r23.png
   :width: 600

Lines of the r18 report:

::

   PASS  bench        16 of 16 items passed, 147 s
   PASS  antenna      1 of 1 items passed, 197 s
   PASS  equiv        6 of 6 items passed, 410 s
   PASS  electrical   19 of 19 items passed, 608 s
   PASS  slack        42 of 42 items passed, 612 s
   PASS  power        4 of 4 items passed, 805 s
   PASS  lvs          11 of 11 items passed, 1280 s
   PASS  ir           2 of 2 items passed, 1339 s
   PASS  drc          3 of 3 items passed, 1534 s
   PASS  routing      6 of 6 items passed, 1608 s
   PASS  gatesim      24 of 24 items passed, 1646 s
   PASS  mutants      2 of 2 items passed, 1938 s
   SIGNOFF PASS aldc_dre: 30 passed; not applicable: frozen, rebuilt, levels, record

The static drop over the peak window is 7.50 mV (0.62%) on VDD and 7.76 mV
(0.65%) on VSS, against the limit of 1.6% that stands for 2% at 1.25 times the
peak (0.78% and 0.81% when scaled). The project's current-density script, at
1.25 times the peak, reads the worst ratio 0.643 of the LEF limit on a Metal1 followpin at (1410.1, 238.1),
unchanged from r16, since the grid did not change. The power figure leaves
out glitch power and rests on the macros' typical Liberty, so it is an
estimate.

The project's own checks on the r18 layout and its netlist all passed. The
scan shift simulation shifted a pattern through all 16 chains (14 on clk_core
of 1,890 or 1,891 bits, 2 on clk_buf of 466 bits) with 0 mismatches. BIST in
simulation of the final netlist read BIST_PASS 0000ffff and BIST_FAIL 00000000
over the 16 macros. The four-state reset simulation found no control output
unknown in 200 cycles after reset. The current-density script passed at 0.643
against 0.70.

``make signoff`` from a clean checkout of commit ``a249b1e`` rebuilt the
layout with the same DEF and netlist, byte for byte, and its whole run ended
in SIGNOFF PASS as well, with the recorded figures within their tolerance
(record, 18 of 18 items). That checkout had no copy of the locked limits
beside it, so its lock check was not applicable. The own checks passed there
too.

4 Not checked
=============

The sign-off DRC ran without the kit's extra rules, which the command leaves
out above 10,000 cells, and did not check density. Both were run afterwards
on the same GDS, as recorded in ``r18_extra_checks.rst``. The macros are
black boxes to DRC and LVS. Equivalence and the RTL check compare with
``scan_en`` and ``test_mode`` at 0, so the scan outputs are left to the
project's scan shift simulation, which passed on the r18 netlist with 0
mismatches on all 16 chains. The crossing check sees no crossing inside the two-port macros.
