.. ----------------------------------------------------------------------------
.. r14_power.rst : power and static drop at the peak window
.. ----------------------------------------------------------------------------

=====================================
r14: power and static IR drop
=====================================

The sign-off command ran the bench's workload on the routed netlist of run r14
and took activity over the peak window that the bench marks, from 13314.9 to
13418.1 ns, the last 16 clk_core cycles in which both channels refill while
every stream runs. Each rail was fed only at the 130 points every 50 um along
its five tap straps. The report's lines:

::

   PASS  crossings    4 of 4 items passed, 126 s
   PASS  power        4 of 4 items passed, 432 s
           note: activity is counted from 13314.9 to 13418.1 ns of the run's 46309.2
   PASS  ir           2 of 2 items passed, 832 s
           note: static, with ideal supplies: VDD at the 130 points of power.sources;
                 VSS at the 130 points of power.sources

The figures are listed in the following table, at the typical corner.

=======================  ==========
Figure                   r14
=======================  ==========
Power                    243.2 mW
Internal                 156.2 mW
Switching                86.9 mW
Clock                    49.6 mW
Macros                   14.0 mW
Worst static drop        0.59%, 7.0 mV
Limit at peak            1.6%
=======================  ==========

The drop at 1.25 times peak is therefore about 0.73%, against the 2% of the
requirements. Glitch power is left out, since the activity comes from a run
without cell delays, and the SRAM power rests on the macros' typical Liberty,
so both figures are estimates. Current density has not yet been checked
against its limit.
