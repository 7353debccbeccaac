.. ----------------------------------------------------------------------------
.. r24_recovery.rst : power and area recovery, runs r24 to r27
.. ----------------------------------------------------------------------------

==========================================
Power and area recovery, runs r24 to r27
==========================================

1 Summary
=========

Runs r24 to r27 carry out the changes of section 11 of the plan on the RTL
and outline of release 1.0. The planned trees took the buffers and delay
cells from 34,089 (r23) to 26,612 (r24), inside the 27,000 target, but the
peak-window power rose from 240.36 to 243.68 mW, against the 221 mW target.
No run so far keeps every bar of release 1.0: r24 misses the clock skew, the
SRAM read lead and three kinds of electrical item, r26, which mends the
electrical items, misses skew, lead, power and the buffer count, and r27
meets the buffer count with the electrical items clean but misses skew
(0.431 ns), the clk_buf SRAM lead (0.396 ns) and power (243.71 mW). Release 1.1
is the layout of r27, with these three misses listed (``release_1.1.rst``).
The buffer target is met in r27 (26,784), and the power target
stays open after three attempts (r24, r26 and r28). Each figure below names its run. Power is the sign-off's own figure at
the typical corner over the locked peak window, without glitch power
(``signoff run --only power,slack,electrical``), and buffers come from
``make buffer-report`` on the run's final layout with that run's power.

====  =========  ======================================================================
Run   Folder     Change
====  =========  ======================================================================
r24   b13        Byte broadcast and scan_en trees, row leaves merged, scan order by
                 clock leaf, unloaded clock buffers removed, tree skew bounded at 0.2 ns
r25   b14        r24 without the skew bound, macro lead aim 0.45 ns, late gated
                 branches moved up their trees after the tree is built
r26   b15        r25 without the late-branch step; buf_4 at every leaf, power recovery
                 at global route, fanout-aware macro moves, scan_en tree kept at its
                 sizes, capacitance repair after the ECO's timing repair
r27   b16        r26 without the buf_4 leaves and the power recovery (the state of the
                 scripts at the commit of this record)
r28   b17        r27 with the power recovery at global route alone, dropped
====  =========  ======================================================================

2 Figures
=========

The figures of each run are listed in the following table against run r23 of
release 1.0. Skew and lead are from ``make clock-report`` at the slow corner.
Lead is the smallest lead of an SRAM read port over its earliest capture
flip-flop on clk_core.

================================  ========  ========  ========  ========  ========
Figure                            r23       r24       r25       r26       r27
================================  ========  ========  ========  ========  ========
Peak power mW                     240.36    243.68    not run   245.93    243.71
Buffers and delay cells           34,089    26,612    not run   28,048    26,784
Clock tree buffers                6,883     4,818     not run   5,680     4,700
Clock tree power mW               42.32     42.09     not run   43.53     41.54
Byte broadcast power mW           34.3      38.15     not run   38.70     38.68
Hold repair cells                 2,767     1,502     not run   1,676     1,131
clk_core skew ns, slow            0.288     0.368     2.067     0.319     0.431
SRAM read lead ns, clk_core       0.400+    0.355     0.427     0.347     0.472
SRAM read lead ns, clk_buf        0.400+    0.411     0.064     0.427     0.396
Sign-off setup ns                 +0.376    +0.237    not run   +0.386    +0.189
Sign-off hold ns                  +0.084    +0.022    not run   +0.077    +0.080
Electrical items failed           0         14        not run   0         0
================================  ========  ========  ========  ========  ========

The buffer report of r27 first failed on 783 buffers that setup repair at
global route named as fanout and slew buffers, which the report did not
expect at that stage. They are now classed as setup repair.

3 Findings
==========

3.1 Buffers
-----------

The byte broadcast tree (4,606 buffers, the floor of nine a bit), the scan_en
tree (3,909) and the merged row leaves (1,995 row gates in r25 and r26, 675 in
r24, where the skew bound changed the tree) account for the saving. The scan
order by clock leaf put 23,229 neighbours in a chain on one leaf against
14,298 before, and the hold cells fell from 2,767 to 1,502. In r26 the buf_4
leaves needed 862 more clock buffers, which took the count back over the
target.

3.2 Power
---------

The trees remove buffers but not the load that they drive. The byte broadcast
switches the same 32,768 loads each cycle, and its power is switching power
on their pins and wires (33.8 of its 38.2 mW in r24). The planned tree placed
its leaves at the centres of groups of loads cut from the box of the whole
segment, and its wires are longer than those of the synthesis tree, so it
takes about 4 mW more than the r23 broadcast. Setup repair at the clock-tree
stage took every tree buffer down to buf_1. The clock tree power hardly moved,
because most of it is the switching of the 6,370 ungated flip-flop clock pins
and of the trunk wires, and the leaves behind the row gates toggle only when
their row is written. In r26 the buf_4 leaves (2.3 against 8.3 uW each)
needed more levels and buffers and took 1.2 mW more, not less.

The flip-flops take 94.4 mW in r24, of which the compare rows' ``equal`` and
``match`` registers take 53.8 mW and the segment byte registers 9.0 mW. With
the byte broadcast's load (33.8 mW), the compare XOR gates (22.2 mW) and the
SRAMs (14.0 mW) this is 164 mW that a change of buffering does not reach.
The 22.7 mW still to go would have to come from the other 80 mW, of which
the clock tree is 42.1 mW (18.6 mW of it internal to its buffers, the rest
the switching of the flip-flops' clock pins and the tree's wires), so the
target needs about half of the clock buffers' own power or a change of the
RTL, such as fewer registers in the compare rows or a byte broadcast that
reaches only the rows that compare.

Run r28 put the power recovery (``repair_timing -recover_power 100`` with
the 0.3 ns margin) after setup repair at global route on the r27 scripts.
At that point the worst setup slack was -0.122 ns, and the recovery took
back every step it tried, so it changed no cell. The layout differs from r27
only through the hold repair after it. Its power was 243.72 mW, the sum of the power check's per-instance report,
since its run was stopped after its checks had passed but before its summary
line, against 243.71 mW, with setup +0.417 ns and hold +0.096 ns at the fill stage. The
step was dropped, and a recovery needs a layout whose setup is met before it
runs, such as the ECO's, where the plan keeps the 0.4 ns margin.

3.3 Skew and SRAM lead
----------------------

In r24 the earliest flip-flops (2.275 ns) were the history registers behind
merged row leaves, and the latest (2.643 ns) the decoder's gathered lanes
behind their gates. The skew bound of 0.2 ns gave 0.167 ns in the tree
builder's own estimate, but the routed tree read 0.368 ns, because with a
bound the timing repair is free to spend skew on setup. The macro clock pins
that the early SRAM step moves lost up to 0.045 ns of their lead between the
placement estimate and the routed wires, and two of them landed on leaf nets
that then drove 9 and 10 pins, over the fanout limit of 8.

Run r25 moved 333 late branches up their trees in three passes. Each move adds
a load to a trunk net whose wire runs far from the branch, and the routed tree
came out with 2.067 ns of skew and -0.126 ns of setup. The step was dropped.

3.4 Electrical items of r24
---------------------------

Setup repair at the clock-tree stage took the scan_en tree down to buf_1,
which left 2.6 ns slews at 9 leaf inputs (limit 2.507 ns). A buf_1 that setup
repair made of a slew buffer drove a 389 fF net (limit 300 fF). Two macro
clock pins moved onto full leaf nets. In r26 the scan_en tree buffers are
kept from the repairs, the ECO repairs capacitance and slew once more after
its timing repair, and a macro pin passes by a net that already drives 8
pins. The sign-off of r26 passed all 19 electrical items.

4 Hand-off views
================

The hand-off views of the r26 layout were built with ``make handoff``. The
timing models' clock-to-output arcs now carry the 5% derate, and the hand-off
check passed at all three corners with the check and model sessions
agreeing on the worst slacks (setup and hold in ns):

======  ===============  ===============
Corner  Check session    Model session
======  ===============  ===============
slow    0.405 / 0.208    0.405 / 0.208
typ     1.548 / 0.172    1.548 / 0.172
fast    2.059 / 0.097    2.059 / 0.097
======  ===============  ===============

All three corners counted the port budgets from the same reference pins
(``match`` register of row 0 of segment 29 of channel 0 on clk_core, and the
first synchronizer stage of bit 5 of channel 1's output FIFO write pointer on
clk_buf). A copy of the slow model with its output tables scaled back to
nominal failed the check with ``NOT DERATED`` on every output arc compared,
for example ``slow late rise arc of cmp_data[0] is not derated: model 3.85965
ns, block 4.05321 ns derated and 3.86020 ns nominal``.

The abstract compare passed on the r26 abstract (340 pins, 396 pin shapes,
outline 5112.000 by 1288.980 um). A copy with the Metal3 shape of
``clk_buf`` moved up by 0.48 um failed with ``pin clk_buf: changed shape``.
A second session of the whole hand-off on another layout, to show that two
sessions agree at the typical corner, was not run.

5 Not run or unchecked
======================

* Run r25 was judged on its clock report and flow timing only.
* No whole sign-off, DRC, LVS, IR drop, equivalence or BIST run was made on
  runs r24 to r26 and r28. Run r27 had them as release 1.1
  (``release_1.1.rst``). ``make scan-check`` passed on the final netlist of r27
  (16 of 16 chains, 14 on clk_core of 1,890 or 1,891 flip-flops and 2 on
  clk_buf of 466), and its generator gave ``tests/cases/scan_chains.hex``
  unchanged, since the new order keeps every chain's length.
* r27 was judged on its clock report, buffer report and the power, slack and
  electrical checks of the sign-off.
* The power recovery of r26 (``repair_timing -recover_power`` at global route)
  was measured only together with the buf_4 leaves, so its own effect is not
  known.

6 Sign-off excerpts
===================

The lines below are from the sign-off runs with ``--only
power,slack,electrical`` (and ``clocks`` for r24) on each layout.

Run r24::

    PASS  power        4 of 4 items passed, 323 s
    FAIL  electrical   5 of 19 items passed, 392 s
        fail slew/func/slow_1p08V_125C: 9 pins over; worst scan_enable_buffer_tree_0_3389/A 2.598 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew193892/X 389 fF (at most 300)
        fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_leaf_69_clk_core/X 10 (at most 8), clkbuf_leaf_28_clk_core/X 9 (at most 8)
    PASS  slack        42 of 42 items passed, 393 s
    PASS  clocks       16 of 16 items passed, 631 s
    figures: power_mw=243.68 period_ns=6.451 setup_slack_ns=0.23739 hold_slack_ns=0.021524

Run r26::

    PASS  power        4 of 4 items passed, 400 s
    PASS  electrical   19 of 19 items passed, 438 s
    PASS  slack        42 of 42 items passed, 439 s
    figures: power_mw=245.93 period_ns=6.451 setup_slack_ns=0.38622 hold_slack_ns=0.077395

Run r27::

    PASS  power        4 of 4 items passed, 359 s
    PASS  electrical   19 of 19 items passed, 419 s
    PASS  slack        42 of 42 items passed, 420 s
    figures: power_mw=243.71 period_ns=6.451 setup_slack_ns=0.18876 hold_slack_ns=0.079809

Run r28::

    PASS  power        4 of 4 items passed, 412 s
    PASS  electrical   19 of 19 items passed, 466 s
    PASS  slack        42 of 42 items passed, 469 s
