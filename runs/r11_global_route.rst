.. ----------------------------------------------------------------------------
.. r11_global_route.rst : global-route overflow
.. ----------------------------------------------------------------------------

=====================================
r6 to r11: global-route overflow
=====================================

The first global route (r6) overflowed by 301 tracks, with a hot spot
south-west of channel 0's output FIFO. The ``cmp_*`` pins were packed at x = 867
to 940 um, at the outer end of the two banks, and the output port logic was
drawn round the outer macro. Centring each stream's pins on the gap between its
two banks (r7) took the overflow to 36 tracks. Widening the north and south
bands of port registers from 8 to 10 rows (r9) left 20, and run-to-run
placement noise moves it by 20 to 64.

Signals use Metal2 to Metal5 with adjustments of 0.65, 0.5, 0.15 and 0.15.
Letting signals onto Metal1 raised overflow from 33 to between 68 and 160. A
lower Metal2 adjustment, down to 0.45, still left 5 to 8 tracks, so no global
setting reaches 0 and it was not adopted. The 26 tracks of r11 lie at isolated
gcells on Metal2 and Metal4 with free raw tracks beside them, so detailed
routing is expected to absorb them.
