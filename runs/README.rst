.. ----------------------------------------------------------------------------
.. README.rst : table of layout runs and their records
.. ----------------------------------------------------------------------------

=====================================
aldc_dre runs
=====================================

1 Run table
===========

Every run of the flow on the full design is listed in the following table.
Slacks are at the slow corner (1.08 V, 125 C) in ns, in functional mode unless
noted, from the flow's own reports, with 5% derate and the locked uncertainty. Overflow is global-route
overflow in tracks. Area is the design area with macros in um2. A dash marks a
figure that the run did not report.

====  ========  =======  ========  ======  ========  =====  ========  ====================================================
Run   Stage     WNS      TNS       Hold    Overflow  DRC    Area      Change
====  ========  =======  ========  ======  ========  =====  ========  ====================================================
r0    place     -3.693   -2245.9   -       2197      -      4327628   First floorplan and placement, no timing repair
r1    place     -3.139   -304.0    -       -         -      -         Array and root fences, restart tree by script,
                                                                       repair_timing with the fences kept
r2    place     -2.689   -1877.4   -       -         -      -         New cells joined regions by location
r3    place     -9.095   -6123.0   -       -         -      -         Re-synthesized RTL; repair buffers outside fences
r4    place     -0.784   -11.9     -       79        -      4242133   Fences hold global placement only, dropped before
                                                                       repair
r5    cts       -2.329   -276.2    +0.004  -         -      4475543   Tree with a 100 um buffer distance, macro clock pins
                                                                       on the wrong clock
r6    cts       +0.010   0.0       +0.016  -         -      4403707   No buffer distance, macro clock pins moved up their
                                                                       branch until 0.4 ns ahead
r6    groute    +0.139   0.0       +0.039  301       -      -         First global route
r7    groute    +0.258   0.0       -0.041  36        -      -         Stream pins centred on the gap between their banks
r8    groute    +0.053   0.0       +0.119  64        -      -         Root fence at 0.35 density, repair at global route
r9    groute    +0.003   0.0       +0.139  20        -      -         North and south bands of 10 rows
r10   place     +0.017   0.0       -       13        -      4284046   Restart tree nets protected; shift +0.088
r10   cts       +0.039   0.0       +0.100  31        -      4396390   Constraints read after parasitics; shift +0.044
r10   groute    +0.012   0.0       +0.122  26        -      -         Repair with incremental global route
a1    place     +0.064   0.0       -       231       -      -         Ablation of r10 without array and root fences
r11   cts       +0.052   0.0       +0.099  31        -      4394358   Macro clock lead against the earliest capture
                                                                       register; shift +0.052
r11   groute    +0.004   0.0       +0.117  26        -      -         Shift -0.060 at one BIST capture flop
r12   place     -1.227   -4.1      -       54        -      4291926   SRAM read registers placed against their pins
r12   cts       -0.269   -0.269    +0.101  94        -      4420879   Only miss: reset port to its synchronizer
r12   groute    +0.426   0.0       +0.062  97        -      -         Every SRAM read +0.507 or more
r12   route     +0.481   0.0       +0.062  69        0      -         First detailed route, 0 antenna; shift +0.526
r13   place     +0.379   0.0       -       -         -      4287025   Port buffers, restart tree names, reset
                                                                       synchronizers at their pins, new RTL
r13   cts       +0.220   0.0       +0.100  -         -      4422205   Hold repaired at slow and fast corners
r13   groute    +0.067   0.0       +0.021  88        -      -         Fresh route in the report session
r13   route     +0.159   0.0       +0.043  88        0      -         Sign-off setup -0.158 on one pos_encoder cone
r14   groute    -0.223   -0.241    +0.012  103       -      -         Setup repaired to a 0.3 ns margin at global route
r14   route     +0.333   0.0       +0.039  103       0      -         Sign-off slack 42 of 42; 151,984 cells
r15   route     -0.372   -         -       -         0      -         Metal5 core straps one pair in 6 rows
r15   eco       +0.204   0.0       +0.091  -         0      -         ECO stage on the routed database, 656 cells
r16   route     +0.113   0.0       +0.049  140       0      -         Tap straps joined to Metal5 only
r16   eco       +0.229   0.0       +0.092  140       0      -         Current density 0.643 of the limit; sign-off
                                                                       setup -0.102 and capacitance misses
r17   eco       +0.359   0.0       +0.092  140       0      -         ECO setup margin 0.4 ns; sign-off slack passes,
                                                                       two nets over 300 fF
r18   eco       +0.359   0.0       +0.092  140       0      -         Capacitance and slew repair at 15% in the ECO;
                                                                       whole sign-off ends in SIGNOFF PASS
r18   eco       +0.359   0.0       +0.092  140       0      -         Same layout, release bars and outline goals;
                                                                       whole sign-off ends in SIGNOFF PASS, 31 checks
r19   fill      +0.250   0.0       +0.100  140       0      -         Metal fill after the r18 ECO stage; clk_core
                                                                       setup 0.164 ns lower with the fill
r20   fill      +0.415   0.0       +0.095  140       0      -         ECO repair on wires extracted with the fill;
                                                                       sign-off capacitance 397 fF on one rerouted net
r21   fill      +0.415   0.0       +0.095  140       0      -         Second ECO pass on the routed wires; whole
                                                                       sign-off ends in SIGNOFF PASS, setup +0.376
r22   fill      +0.444   0.0       +0.096  140       0      -         Twelve fill shapes up to 10 um; whole sign-off
                                                                       fails the kit's 5 um filler maximum
r23   fill      +0.440   0.0       +0.096  140       0      -         Fill shapes within 5 um, Metal2 and Metal3 over
                                                                       35%; whole sign-off ends in SIGNOFF PASS
r23   fill      +0.440   0.0       +0.096  140       0      -         Same layout, release bars with the die area goal
                                                                       of the locked limits; SIGNOFF PASS, 31 checks
r23   fill      +0.440   0.0       +0.096  140       0      -         Release 1.0: fresh checkout of 4f5bb05 rebuilds
                                                                       the layout; whole and release runs pass
r24   fill      +0.368   0.0       +0.088  -         -      -         Planned byte, scan_en and clock leaf trees, scan
                                                                       order by leaf; 26,612 buffers, 243.68 mW, skew 0.368
r25   fill      -0.126   -         +0.100  -         -      -         Late gated branches moved up their trees; skew
                                                                       2.067 ns, dropped
r26   fill      +0.405   0.0       +0.097  -         -      -         buf_4 leaves and power recovery; 28,048 buffers,
                                                                       245.93 mW, electrical items pass
r27   fill      +0.405   0.0       +0.097  -         -      -         r26 without buf_4 leaves and recovery; skew
                                                                       0.431, scan shift 16 of 16
r28   fill      +0.417   0.0       +0.096  -         -      -         Power recovery at global route alone; no cell
                                                                       changed, 243.72 mW, dropped
r27   fill      +0.405   0.0       +0.097  401       0      -         Release 1.1: fresh checkout of 68b84bd rebuilds
                                                                       the r27 layout; SIGNOFF OPEN on the power goal
r29   fill      +0.402   0.0       +0.093  -         0      -         Repaired RTL on the r27 scripts; the register port
                                                                       output arc of the timing model 88 ps short, 224
                                                                       pins moved
r30   fill      +0.311   0.0       +0.093  -         0      -         Register port registers beside their pins; arc
                                                                       38 ps short behind a buf_1
r31   fill      +0.392   0.0       +0.097  -         0      -         buf_4 output buffers, resized by repair; arc still
                                                                       37 ps short, behind a delay cell
r32   fill      +0.375   0.0       +0.092  -         0      -         Output buffers kept from repair; arc within
                                                                       10 ps, pins still moved
r33   fill      -        -         -       -         -      -         Pins from the release 1.0 abstract; replaced by r34
                                                                       before its views, after an RTL change
r34   fill      -        -         -       -         -      -         r33 on the RTL whose collar ORs its compare; pins
                                                                       equal to 1.0, arc 12 ps short behind buf_4
r35   fill      +0.407   0.0       +0.108  -         0      -         r34 with buf_8 output buffers; hand-off check
                                                                       and abstract compare pass; sign-off refuses the
                                                                       9.677 ns BIST read bound
r36   fill      +0.427   0.0       +0.101  -         0      -         Collar capture registers again, compare a cycle
                                                                       later; whole sign-off (runs/r29_repairs.rst)
r37   fill      +0.386   0.0       +0.101  -         0      -         TopMetal1 pairs beside the inner taps in the
                                                                       grid; new placement, 28,551 buffers; not used
r38   fill      +0.404   0.0       +0.105  -         0      -         Pairs built before global route; rails joined to
                                                                       the tap straps, density 0.872; not used
r39   fill      +0.404   0.0       +0.104  -         0      -         r38 without the stacks under the tap straps;
                                                                       density 0.570 (runs/r37_grid.rst), release 1.3
====  ========  =======  ========  ======  ========  =====  ========  ====================================================

Hold is the worst of the corners that the run repaired (slow only before
r13). DRC is the router's own count after detailed routing. From r19 on the
slacks are the fill stage's, on wires extracted with the metal fill.

Synthesis of the full RTL gives 120,426 cells (16 macros, 27,405 registers,
3.76 mm2 with macros) before scan, repair and the clock tree.

2 Records
=========

The runs that decided something have a short record each.

==================================  ==========================================================
Record                              Decision
==================================  ==========================================================
``r00_synthesis.rst``               Cell count and the channel count
``r04_match_loop.rst``              Fences for the match array and repair after placement
``r11_sram_clocks.rst``             Early macro clocks for the SRAM read paths
``r11_global_route.rst``            Pin placement and bands that took overflow from 2197 to 26
``r12_signoff.rst``                 First sign-off runs on the routed layout, and their fixes
``r14_power.rst``                   Power and static drop at the peak window
``r16_grid.rst``                    Metal1 current density beside the taps
``r18_signoff.rst``                 Whole sign-off on r16 and r18, and the ECO margins
``r18_extra_checks.rst``            Extra DRC rules, density, antennas, outline goals and the
                                    release run on r18
``r21_fill.rst``                    Metal fill, the fill-aware ECO stage and its second pass
``r23_fill_density.rst``            Fill shapes that meet the global density of Metal1 to
                                    Metal5, and the extra DRC rules on the filled GDS
``r23_closure.rst``                 Die area goal, release bars on the filled layout, clock
                                    trees, buffers by cause and the parallel CI
``release_1.0.rst``                 Release 1.0 from a fresh checkout, its whole and
                                    release runs against the README's figures
``r24_recovery.rst``                Power and area recovery toward release 1.1: planned
                                    trees, scan order by leaf, hand-off view fixes
``release_1.1.rst``                 Release 1.1 from a fresh checkout, its whole and
                                    release runs, targets and the before and after by cause
``r29_repairs.rst``                 The RTL repairs on the layout, runs r29 to r36: pins,
                                    register port, output buffers, BIST read constraint,
                                    and the whole sign-off of r36
``r37_grid.rst``                    Metal1 current density beside the inner taps, runs
                                    r37 to r39: trace, TopMetal1 pairs, release 1.3 checks
==================================  ==========================================================

3 Continuous integration
========================

The CI sequence was run from a clean clone with an empty home folder. The
model tests, bench, early sign-off, floorplan check and the flow through
detailed routing took 8.4 minutes, and the layout checks and equivalence 14.6
minutes more. The flow reproduced run r14 exactly (setup +0.333 ns, hold
+0.039 ns, 0 router violations). A second clean pass at commit ``4c5eb8b``, with the
mutant check in the bench step and the reset, scan shift and final-netlist
BIST checks added, took 28.6 minutes and passed, with mutants open on the
pending list at 23 of 30.

A third clean pass at commit ``5aa8ce6`` took 24.6 minutes and passed. It runs
the flow through the ECO stage, whose report matched run r18 (setup +0.359 ns,
0 router violations), adds coverage to the bench step, and proves the ECO
stage's netlist equal to the RTL. The pass before it, at commit ``37b79ba``,
had proved the placed netlist instead, because the proof's default was taken
before the layout existed.

A fourth clean pass at commit ``dd65c7c``, after the case-generator change,
took 30.8 minutes, with the DRC runs of ``r18_extra_checks.rst`` on other
cores beside it, and passed with the same flow figures as run r18. A fifth
clean pass at commit ``313778b``, with the outline goals in the
configuration and the machine otherwise idle, took 24.6 minutes and passed.
Its flow rebuilt the r18 layout byte for byte, with 0 router violations and
functional setup +0.359 ns at the slow corner.

A sixth clean pass at commit ``7d94ccc``, with the metal fill stage and the
two-pass ECO stage, took 25.1 minutes and passed. Its flow rebuilt the r21
DEF byte for byte, with 0 router violations, setup +0.415 ns with the fill
extracted and hold +0.095 ns, 0 mismatches on all 16 scan chains, and the
fill stage's netlist proved equal to the RTL.

A seventh clean pass at commit ``907e3bc``, with the fill shapes of run r23,
took 25.1 minutes and passed. Its flow rebuilt the r23 DEF byte for byte,
with 0 router violations, setup +0.440 ns with the fill extracted and hold
+0.096 ns, 0 mismatches on all 16 scan chains, and the fill stage's netlist
proved equal to the RTL.

An eighth clean pass at commit ``0f78e0a``, after the extra DRC rules had
passed on the r23 GDS, took 27.4 minutes and passed. Its flow rebuilt the r23
DEF byte for byte, with 0 router violations, setup +0.440 ns with the fill
extracted, 0 mismatches on all 16 scan chains, and the fill stage's netlist
proved equal to the RTL.

A ninth clean pass at commit ``f204553``, from a clean clone with an empty
home folder, passed in 46.9 minutes, above the 30 minutes that CI aims at.
The same steps took 27.4 minutes in the eighth pass. The bench's runs took
71 s in all here, against the 48 s that the testbench notes give for the
earlier host, so the host ran slower rather than the steps growing. Its flow rebuilt the r23 DEF byte for byte, with 0 router
violations, functional setup +0.440 ns and hold +0.096 ns at the fast corner
with the fill extracted, 0 mismatches on all 16 scan chains, and the fill
stage's netlist proved equal to the RTL.

A tenth clean pass at commit ``c4f7d4c``, from a clean clone with an empty
home folder on the same 15-core host as the ninth, ran its steps side by
side on pinned cores and passed in 35.1 minutes, against the aim of 30. The
bench group took 18.7 minutes beside the flow, and the critical path was the
flow to the fill stage (13.2 minutes) followed by the sign-off routing check
(21.9 minutes), which runs its six sessions one after another. The flow
rebuilt the r23 DEF byte for byte, with setup +0.440 ns and hold +0.096 ns
with the fill extracted, and the proof ended EQUIVALENT
(``r23_closure.rst``, section 6).

An eleventh clean pass at commit ``fcda8d4``, with the scripts of run r27,
from a clean clone with an empty home folder, passed in 14 minutes on the
same 15-core host, within the aim of 30. The bench group took 528 s and the
sign-off routing check 567 s, against 18.7 and 21.9 minutes in the tenth
pass, with no change to either step, so the host ran faster this time. The
flow rebuilt the r27 DEF byte for byte, with setup +0.405 ns and hold
+0.097 ns with the fill extracted, the scan shift and final-netlist BIST
passed, and the proof of the fill stage's netlist ended EQUIVALENT.

A twelfth clean pass at commit ``68b84bd``, the build commit of release 1.1,
from a clean clone with an empty home folder, passed in 23.5 minutes, within
the aim of 30, with the extra-rule DRC run of ``release_1.1.rst`` on cores
10 to 13 beside it. The bench group took 1,262 s and the sign-off layout
check 929 s, against 528 s and 567 s in the eleventh pass, whose host had
nothing else running. The flow rebuilt the r27 DEF byte for byte, with setup
+0.405 ns and hold +0.097 ns with the fill extracted, the scan shift and
final-netlist BIST passed, and the proof of the fill stage's netlist ended
EQUIVALENT.

``make signoff`` from a clean clone of commit ``a249b1e`` rebuilt the r18
layout byte for byte and ended in SIGNOFF PASS (section 2, record of r18).
The same from a clean clone of commit ``63d05cd`` took 34.4 minutes, rebuilt
the same DEF and netlist, and ended in SIGNOFF PASS with 30 checks passed,
with the project's scan, BIST, reset and current-density checks passing
(worst ratio 0.643).

``make signoff`` from a clean clone of commit ``1d26098`` took 36.6 minutes
and rebuilt the r21 DEF byte for byte, and its GDS differed from that of r21
only in the date fields of the library and cell headers. The whole run ended
in SIGNOFF PASS with 30 checks passed, the record check among them (18 of 18
figures within 2% of ``signoff.csv``). The clone had no locked limits beside
it, so its lock check was not applicable. The reset, scan shift (16 chains, 0
mismatches), final-netlist BIST and current-density checks (worst ratio
0.643) passed.

``make signoff`` from a clean clone of commit ``b346461`` took 40.7 minutes,
rebuilt the r23 DEF and hand-off netlist byte for byte, and ended in SIGNOFF
PASS with 30 checks passed, the record check included (18 of 18 figures
against run r23). The scan shift (16 of 16 chains), final-netlist BIST, reset
and current-density checks (worst ratio 0.643) passed in the same run.

``make signoff`` from a fresh checkout of commit ``5ba28b0``, with an empty
build folder, took 80.3 minutes, rebuilt the r23 DEF byte for byte, and ended
in SIGNOFF PASS with 31 checks passed. The lock check, not applicable in the
clean clones above, passed against the locked limits beside the checkout.
Setup and hold slack, the static drop (VDD 0.622%, VSS 0.646%), the power
(240.36 mW) and the record check (18 of 18 figures) equal those of run r23.
The scan shift (16 of 16 chains, 0 mismatches), final-netlist BIST (16 macros
passed, none failed), reset and current-density checks (worst ratio 0.643)
passed in the same run.

``make signoff`` from a fresh checkout of commit ``4f5bb05``, with an empty
build folder and the locked limits beside it, took 92.0 minutes, rebuilt the
r23 DEF and hand-off netlist byte for byte, and ended in SIGNOFF PASS with 31
checks, the lock, goals and record checks included. The scan shift,
final-netlist BIST, reset, current-density and new hand-off checks passed in
the same run. This is release 1.0 (``release_1.0.rst``).

``make signoff`` from a fresh checkout of commit ``68b84bd``, with an empty
build folder and the locked limits beside it, rebuilt the r27 DEF byte for
byte and ended in SIGNOFF OPEN with 30 checks passed, the only open item
being the power goal of release 1.1 (243.71 mW against 221 mW). Its first
sign-off was killed for want of memory beside two DRC runs and was run
again in the same checkout. The scan shift, final-netlist BIST, reset,
current-density (worst ratio 0.662) and hand-off checks passed. This is
release 1.1 (``release_1.1.rst``).

A pass at commit ``0eabcdb``, with the repaired RTL and the flow of run r36,
from a clean clone with an empty home folder, passed in 21.7 minutes. For
its first ten minutes a second CI run of the same commit, started by mistake
from another folder, shared the cores, until it was stopped. The flow rebuilt
the r36 DEF byte for byte (setup +0.427 ns after the fill, 0 router
violations), the new fault check passed, and the proof ended EQUIVALENT. The
bench group, with coverage and mutants, took 1,092 s and was the longest
step.
