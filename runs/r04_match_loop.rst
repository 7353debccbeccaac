.. ----------------------------------------------------------------------------
.. r04_match_loop.rst : closing the match loop at placement
.. ----------------------------------------------------------------------------

=====================================
r0 to r4: match loop at placement
=====================================

1 Failing paths
===============

The first placement (r0) put each channel's 1,024 rows over its whole half of
the strip and ran no timing repair. The match loop, from a row's match flop
through the any-match OR tree and the restart broadcast back to every row,
failed by 1.9 to 3.0 ns:

::

   -2.980  ch0 segment_block[4].row_block[28].row.match/Q -> segment_block[23].row_block[27].row.match/D
   -1.919  ch0 segment_block[2].row_block[31].row.match/Q -> segment_block[15].row_block[26].row.match/D

2 Diagnosis
===========

The OR tree's root and the restart source landed far from the array's centre,
and the broadcast was an unbuffered net of more than 1,000 loads spread over
2.5 mm. The loop length is twice the array's radius, so the array must be
compact with its root at the centre.

3 Fix
=====

Each array is held by a fence to a block of 1759 x 858 um in the middle band of
its half, at about 75% density, with the match control and the top of the OR
tree in a 110 um fence at its centre. The restart broadcast is built by script
as a balanced tree of at most eight loads a buffer from the root gate. The
fences hold global placement only and are dropped before ``repair_design`` and
``repair_timing`` (runs r1 to r3 kept them, and the repair's new buffers were
legalized outside, which undid the repair).

4 Result
========

The results before and after are listed in the following table.

====================  ========  ========  ========  ========
Figure                r0        r4        r10       r11 groute
====================  ========  ========  ========  ========
Loop slack ch0 (ns)   -1.919    +0.769    +0.647    +1.239
Loop slack ch1 (ns)   -         +0.704    +0.485    +1.088
Func WNS (ns)         -3.693    -0.784    +0.017    +0.004
Overflow (tracks)     2197      79        13        26
====================  ========  ========  ========  ========

An ablation of r10 without the array and root fences (a1) reached only +0.22
and +0.33 ns on the loop, with 231 tracks of overflow, so the fences are worth
0.15 to 0.43 ns of loop slack and most of the congestion relief.
