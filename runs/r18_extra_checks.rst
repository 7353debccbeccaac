.. ----------------------------------------------------------------------------
.. r18_extra_checks.rst : release run and further checks on r18
.. ----------------------------------------------------------------------------

=============================================
r18: release run and checks beyond sign-off
=============================================

1 Purpose
=========

The whole sign-off run r18 passed with the kit's main DRC rule set, without
its density rules, and with the antenna check as the sign-off command makes
it. Three more checks were run on the same GDS of run r18 (layout of commit
``d0fcdc1``) to find out what the hand-off still carries: the kit's extra DRC
rules, its density rules, and a stricter reading of its antenna rules. CI was
also run again at the commit of the case-generator change. Later the
configuration gained goals on the outline, and the whole sign-off was run
again with the release bars.

2 Extra DRC rules
=================

The sign-off DRC was run alone (``--only drc``, 8 cores) from a scratch copy
of the configuration that differs only in ``extra_rules = true`` and
``patience = 12`` (3 in the project's configuration). The
command splits the extra rules into six parts and runs them beside the main
front-end, back-end and well tables.

The run passed in 2.8 hours:

::

   PASS  drc          3 of 3 items passed, 10064 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Each of the six extra parts reported 0 errors. The first part, which holds
the front-end rules and runs flat on one thread, took 9,667 s, and the other
five took 918 to 3,793 s. The main tables took 866 s (back end), 843 s
(front end) and 493 s (wells). An earlier attempt
inside a whole run, with the normal time-out, did not finish the first part
in over two hours. The configuration keeps the extra rules off, as a release
run of a design over 10,000 cells has them, because they would take the
whole run from about half an hour to about three hours.

3 Density
=========

The sign-off DRC was run alone once more (``--only drc``, 4 cores) from a
scratch copy of the configuration that differs only in ``density = true``
and ``patience = 12``. It failed with 3 of 15 items passed, in 30 minutes.
The main rules passed again, and the density items are the misses. The global densities over the 6.589 mm2 die, from the
density deck's log in that run, are listed in the following table.

==========  ==========  ==============  =========
Layer       Density     Limits          Result
==========  ==========  ==============  =========
Activ       36.52%      35% to 55%      pass
GatPoly     21.15%      at least 15%    pass
Metal1      30.72%      35% to 60%      below
Metal2      15.51%      35% to 60%      below
Metal3      21.35%      35% to 60%      below
Metal4      17.76%      35% to 60%      below
Metal5      27.63%      35% to 60%      below
TopMetal1   5.65%       25% to 70%      below
TopMetal2   0.00%       25% to 70%      below
==========  ==========  ==============  =========

The failing items of the report are these:

::

   FAIL  drc          3 of 15 items passed, 1799 s
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
           fail rule/M1Fil.h: 2 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for ...
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
           fail rule/M2Fil.h: 36 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio fo ...
           fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.'
           fail rule/M3Fil.h: 32 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio fo ...
           fail rule/M4.j: 1 of '5.17. M4.j: Min. global Metal4 density [%]: 35.00.'
           fail rule/M4Fil.h: 34 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio fo ...
           fail rule/M5.j: 1 of '5.17. M5.j: Min. global Metal5 density [%]: 35.00.'
           fail rule/M5Fil.h: 5 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for ...
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

Besides the global minimums (M1.j to M5.j, TM1.c and TM2.c), 109 windows of
800 by 800 um fall below the local minimum of 25%. No maximum density and no
slit rule is broken, so no strap or macro area is too dense. Every miss is a
minimum that metal fill meets, and the block's GDS holds no metal fill.
TopMetal2 belongs to the chip, so TM2.c can only be met there. Metal fill is
therefore left to the chip's fill at tape-out, and the block's extraction
leaves out the coupling to that fill. The configuration keeps density off,
and the README lists the item as not met by the block.

4 Stricter antenna reading
==========================

The kit's antenna deck credits a gate with a protection diode wherever one
is joined to its net at any level, including a diode that only a higher
metal joins, so a long lower-level wire can charge the gate before that
diode is connected. A scratch copy of the deck that gives no credit for a
diode on the net, and skips only nets whose diode joins at the evaluated
level, ran on the r18 GDS in 43 minutes (4 threads) and reported 0 markers
over all rules (Ant.a to Ant.i). The sign-off antenna check and the router's
count were 0 as well. The scratch deck was not tried on a layout with a
known violation, so this reading is a probe and not one of the project's
checks.

5 CI at the current commit
==========================

``.ci/run`` from a clean clone of commit ``dd65c7c`` with an empty home
folder passed in 30.8 minutes, while the checks above ran beside it on
other cores. The flow reproduced the figures of run r18 exactly: 0 router
violations, functional setup +0.359 ns at the slow corner, hold +0.092 ns at
the fast corner, 0 mismatches on all 16 scan chains, and equivalence of the
ECO stage's netlist to the RTL proved.

6 Outline goals
===============

The configuration bounds the figures ``die_width_um`` and ``die_height_um``
as goals, one DEF unit either side of the outline fixed at RTL freeze,
because the locked limits hold no goal for the outline. The lock, placement
and goals checks were run alone on the r18 layout (``--only
lock,placement,goals``, 4 cores), and both outline goals passed:

::

   pass die_width_um/min: 5112 (at least 5112)
   pass die_width_um/max: 5112 (at most 5112)
   pass die_height_um/min: 1289 (at least 1289)
   pass die_height_um/max: 1289 (at most 1289)

The goals check of that run ended in ERROR, since its goal on the encoding
rate reads a figure of the bench, which that run left out. The release run
below passed all five goals.

7 Release run
=============

The whole sign-off was run once more on the r18 layout with the release bars
(``--release``, 8 cores), from the configuration with the outline goals. It
ended in SIGNOFF PASS in 41 minutes:

::

   PASS  slack        42 of 42 items passed, 700 s
   PASS  ir           2 of 2 items passed, 1738 s
   PASS  drc          3 of 3 items passed, 2128 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aldc_dre: 31 passed; not applicable: frozen, rebuilt, levels

The figures equal those of run r18 (setup +0.171 ns, hold +0.093 ns,
240.34 mW), and the record check found all 18 figures within 2% of the ones
that r18 wrote to ``runs/signoff.csv``. No view is committed, so the rebuilt
check had nothing to compare. The only row in ``signoff/pending`` is the
project's own row on the outline, which the release bars do not judge.
