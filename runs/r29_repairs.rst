.. ----------------------------------------------------------------------------
.. r29_repairs.rst : RTL repairs on the layout, runs r29 to r36
.. ----------------------------------------------------------------------------

==========================================
RTL repairs on the layout, runs r29 to r36
==========================================

1 Summary
=========

Five faults of the RTL of release 1.1 were shown by tests from the
specification and by a review of the BIST (DR-36 to DR-40 of the design
review). Each is mended in the RTL and has a test that fails on the frozen
RTL and passes on the repaired one. The outline stands, since synthesis moves
the area by 0.86%. Runs r29 to r36 lay out the repaired RTL. Three flow
changes followed from what the first runs showed: the pins are placed from
the abstract of release 1.0, the register port's registers sit beside their
pins, and the functional outputs are driven by buf_8 cells that repairs keep.
Run r36 is the layout of release 1.2. Its whole sign-off run is in section 5
and its figures against release 1.1 in section 6.

2 Repairs and their tests
=========================

The faults, their mends and the tests are listed in the following table. The
bench runs were taken from the sign-off command's bench check in Verilator,
once on the frozen RTL (the RTL of commit ``dfedacd`` with the new bench) and
once on the repaired RTL. The fault check runs ``make fault-check``.

=========  ==========================================  ====================  ===========================================
Finding    Mend                                        Test                  Frozen RTL
=========  ==========================================  ====================  ===========================================
DR-36      Only APPEND waits for a drop                ``access_drop``,      STATUS 0x48 right after the ACCESS_POINT,
                                                       after ``registers``   record held until the drop ends
DR-37      POSITION and INDEX_TAIL on the channel      ``reset_buf_keep``,   POSITION and INDEX_TAIL read 0 after
           reset alone; clk_core takes over LOSS       after ``reset_buf``   ``rst_buf_n``, STATUS 0x40 for 0x50
DR-38      BIST_EN through two stages with no reset    ``bist_reset``,       SRAM model error, access in the cycle
                                                       after ``bist``        before A_BIST_EN changed
DR-39      Port B reads every word in BIST             port B stuck bit      BIST_FAIL 0 against 0x7F7F
DR-40      Capture two edges after the read, compare   slow BIST read        BIST_FAIL 0xFFFF against 0
           one cycle later, read path bounded
=========  ==========================================  ====================  ===========================================

On the repaired RTL every one of the 12 bench runs and both fault cases pass.
The sign-off bench takes at most 12 runs, so each new test follows the run of
its subject in the same simulation (``tb/README.rst``, section 3). The
collar's assertion, that no read follows a read, was seen to fail on a copy of
the collar that reads every cycle, in the ``stale`` and ``bist_fault`` runs.
A first form of the repair compared the macro outputs directly, two cycles
after the read, under a bound of 9.677 ns. The sign-off check of the
constraints refused that bound, since it exceeds the clk_core period, so the
collars capture again and compare one cycle later (run r36).

The synthesized netlist of the repaired RTL holds 121,656 cells and 27,889
registers in 3.789 mm2 with macros, against 120,543 cells, 27,405 registers
and 3.756 mm2 before, so the outline of the RTL freeze stands.

3 Hand-off views
================

The first layout of the repaired RTL (r29) failed the project's hand-off
check on the one output arc that it samples:

::

   FAIL: slow late rise arc of reg_rdata[0]: model 4.26524 ns, block 4.35771 ns, beyond 10 ps

Placement had left the register that drives ``reg_rdata[0]`` with the shared
logic at x = 2529 um, 2.5 mm from its pin, and the timing model's output table
came out 88 ps short over that wire. In release 1.1 this bit sat 0.5 mm from
its pin, but other bits of the register port stood up to 2.6 mm away, so the
weakness was there unseen. Run r30 places the register behind every register
port pin beside that pin (67 registers), as the interface states. The arc
was then 38 ps short behind a buf_1, r31 gave the outputs buf_4, which the
tree stage's repair sized down and hold repair turned into delay cells (37
ps), and r32 keeps the functional output buffers from repair, so that repair
pads ahead of them (within 10 ps). r34 showed 12 ps at buf_4 on the slow
corner's early arc, and r35 uses buf_8 (3 ps or less).

r32 also failed the abstract compare against release 1.0 in 224 items. The
pin placer orders the pins of each group by the netlist, and the new netlist
reordered them, clk_core among them. From r33 on the floorplan places every
signal pin from the abstract of release 1.0, and the compare passes:

::

   abstract build/aldc_dre/handoff/aldc_dre.lef matches tests/cases/abstract_1.0.txt: macro aldc_dre
   5112.000 BY 1288.980, 340 pins (338 signal, 2 supply), 396 pin shapes

4 Layouts
=========

The runs after the RTL repairs are listed in the following table, with the
flow's figures after the metal fill at the slow corner (hold at the fast
corner) and the router's violations after the ECO stage.

====  =======  ======  ===  ======================================================
Run   Setup    Hold    DRC  Change
====  =======  ======  ===  ======================================================
r29   +0.402   +0.093  0    Repaired RTL on the scripts of release 1.1
r30   +0.311   +0.093  0    Register port registers beside their pins
r31   +0.392   +0.097  0    buf_4 output buffers
r32   +0.375   +0.092  0    Output buffers kept from repair
r35   +0.407   +0.108  0    Pins from the release 1.0 abstract, buf_8 outputs
r36   +0.427   +0.101  0    Collar capture registers, compare one cycle later
====  =======  ======  ===  ======================================================

A partial sign-off run on r29 (power, drop, slack, clocks, electrical,
exceptions, constraints) gave 245.4 mW and setup +0.129 ns at the slow corner,
on ``pos_encoder.group_any[0]`` to ``end_row[3]`` of channel 0. Run r35's whole
sign-off failed only the constraint check on the 9.677 ns bound of section 2
and the power goal (245.24 mW).

5 Whole sign-off of run r36
===========================

The whole sign-off run on the layout of run r36 was made in the working
tree after ``make gds handoff`` and the project's own checks, with
``--record``, which writes ``runs/signoff.csv`` for the record check of later
runs. It ended in SIGNOFF OPEN with 29 checks passed and only the power goal
open, in 2,100 s for its slowest check:

::

   PASS  slack        42 of 42 items passed, 724 s
   PASS  sdc          23 of 23 items passed, 1437 s
   PASS  mutants      2 of 2 items passed, 1766 s
   PASS  drc          3 of 3 items passed, 2100 s
   OPEN  goals        7 of 8 items passed, 0 s
           fail power_mw: 244.61 (at most 221)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN aldc_dre (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

Setup is +0.271 ns at the slow corner (``compare_row[3]`` to a row's
``equal`` register in channel 0), hold +0.081 ns, and the faults check caught
both model patches. The project's own checks passed in the same working
tree: scan shift through all 16 chains with 0 mismatches, BIST of the final
netlist with all 16 macros passed, the four-state reset check, the fault check
of both patches, and the hand-off check with the abstract equal to that of
release 1.0. The current-density check failed:

::

   worst ratio 0.728 of the LEF limit on Metal1, VDD at (1668.945, 653.940); allowed 0.70
   FAIL: 5 Metal1 items exceed 0.70 of the LEF limit, worst 0.728 at (1668.945, 653.940)

6 Targets against release 1.1
=============================

The targets are listed against release 1.1 in the following table. Figures
of r36 come from the whole run of section 5, ``make clock-report`` and
``make buffer-report`` on its layout.

=======================================  ==================  ================  ================
Target                                   Limit               1.1 (r27)         1.2 (r36)
=======================================  ==================  ================  ================
Setup at sign-off, slow corner           slack >= 0          +0.189 ns         +0.271 ns
Setup in the flow with the fill          slack >= 0          +0.405 ns         +0.427 ns
Hold at sign-off                         slack >= 0          +0.080 ns         +0.081 ns
Encoding rate                            >= 155 MB/s         155.01 MB/s       155.01 MB/s
Peak-window power                        <= 221 mW           243.71 mW         244.61 mW
Buffers and delay cells                  <= 27,000           26,784            26,800
clk_core skew, slow corner               <= 0.288 ns         0.431 ns          0.436 ns
clk_buf skew, slow corner                <= 0.221 ns         0.259 ns          0.416 ns
SRAM read lead, earliest capture         >= 0.4 ns           0.396 ns          0.345 ns
Static drop at the peak window           <= 1.6% per rail    0.65%, 0.66%      0.67%, 0.64%
Worst tap drop at 1.25 times the peak    <= 2% per rail      0.829%            0.837%
Current density at 1.25 times the peak   < 0.70 of limit     0.662             0.728
Line and branch coverage                 >= 90%              99.0%, 98.2%      99.0%, 98.4%
Mutants caught                           >= 85%              29 of 30          29 of 30
Pins and outline against release 1.0     same                same              same
Hand-off check                           match               pass              pass
Synthesized cells, area with macros      outline +- 1%       3.756 mm2         3.789 mm2
=======================================  ==================  ================  ================

7 Misses and what was not run
=============================

The figures that are worse than in release 1.1 are listed with their causes
below. The first four were listed open in release 1.1 already.

* Power rises by 0.9 mW. The collars hold 448 more capture flip-flops on the
  port B read data, which switch with every functional read, and the
  placement and clock trees are new. The share of each was not separated.
* clk_core skew rises by 5 ps and clk_buf skew by 0.157 ns. The latest
  clk_core flip-flops are channel 0's shadow history read registers and the
  latest clk_buf ones channel 0's rebuild port input registers. The tree
  scripts are unchanged, and no attempt to rework the trees was made.
* The smallest SRAM read lead is 0.345 ns at port B of bank 1 of channel 0's
  rebuild FIFO on clk_core, over the earliest of its capture flip-flops, and
  0.544 ns over their mean. Its read paths met setup at sign-off.
* The current density reaches 0.728 of the LEF limit on one Metal1 rail of
  VDD in channel 0's match array, against 0.70 and 0.662 in release 1.1, with
  the same grid. Why this rail carries more was not traced, and it was not
  repaired. This target of the specification is missed, and
  ``signoff/pending`` lists it.
* The buffer count rises by 16, still inside 27,000, and the worst tap drop by
  0.008 points, inside 2%.

Not run on the layout of release 1.2: the release bars (``signoff run
--release``), the kit's extra DRC rules and its density rules, a fresh
checkout of the release commit. The whole run was made in the working tree,
whose build folder held the stages of the runs before. A CI pass on a clean
clone of commit ``0eabcdb`` rebuilt the r36 DEF byte for byte and passed
(``runs/README.rst``, section 3).
