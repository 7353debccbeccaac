.. ----------------------------------------------------------------------------
.. r00_synthesis.rst : first synthesis count and channel count
.. ----------------------------------------------------------------------------

=====================================
r00: first synthesis at full size
=====================================

The full RTL with ``CHANNELS`` = 2 was synthesized at the slow corner with the
technology LEF for wire estimates and every register kept. The counts are
listed in the following table.

==========================  ===========  ===========
Figure                      First run    Latest run
==========================  ===========  ===========
Cells, macros included      120,535      120,426
Registers                   26,787       27,405
Area with macros, um2       3,737,827    3,756,199
Worst slack, ideal wires    -1.604       -0.673
==========================  ===========  ===========

One encoder is about 50,700 cells, of which the 1,024 rows take 38 to 40 cells
each. The planned size of about 110,000 cells is met most closely with two
channels, since one channel gives about 60,000, so ``CHANNELS`` stays at 2. The
count lies 9% above the plan and well inside the locked bar of 220,000. Scan,
repair buffers and the clock tree take the placed design to about 146,000
cells (run r11).

The later worst slack comes from RTL changes that registered the BIST collar
read data at the pin and pipelined the BIST control across the die.
