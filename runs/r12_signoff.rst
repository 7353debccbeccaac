.. ----------------------------------------------------------------------------
.. r12_signoff.rst : first sign-off runs on the routed layout
.. ----------------------------------------------------------------------------

=====================================
r12 to r14: first sign-off runs
=====================================

1 Run r12
=========

Run r12 was the first routed layout: 0 router violations, 0 antenna
violations, setup +0.481 ns and hold +0.062 ns at the slow corner by the flow's
own reports. The sign-off command was run on a frozen copy of it with the
logic, timing, layout and deck groups. It reported:

::

   ERROR rtl          yosys exited with 1: final.v:695637: ERROR: Cannot add cell `\restart_0_0_0'
                      because a signal with the same name was already created
   FAIL  electrical   fail port_buffers: 70 ports meet logic with no buffer or pad between
   FAIL  parasitics   295 of 149039 loaded nets have no or partial parasitics: restart_0_0_0, ...
   FAIL  slack        hold/func/fast_1p32V_m40C: -0.048486 ns ... 18 of 57967 endpoints miss
                      hold/func/typ_1p20V_25C: -0.00452 ns, rec_data[51] to ...record_port.data_pin[19]
   PASS  placement, grid, antenna, macros, corners, exceptions, clocks, constrained, sdc, routing, lvs

The netlist read, and with it equivalence, structure, crossings, power and IR
drop, failed on one naming fault.

2 Diagnosis and fixes
=====================

* The restart tree script named its buffers as its nets. The names are now
  ``restart_buffer_*`` and ``restart_net_*``, and the routing step stops if any
  instance bears the name of a net or port (295 clashes on r12, none since).
* The ports met their pin registers with no buffer. ``buffer_ports`` now runs
  before ``repair_design`` (193 input and 124 output buffers).
* The flow repaired hold at the slow corner only. The tree and global-route
  stages now repair in slow and fast scenes for both modes with a 0.1 ns
  margin, which took about 1,250 hold buffers.
* The reset synchronizers lay at the far end of the strip. Both stages of
  each are now fixed in the row beside its reset pin.

3 Runs r13 and r14
==================

Run r13 carried the fixes and passed parasitics and electrical, but sign-off
found setup -0.158 ns at the slow corner on channel 1's position encoder
(``segment_any[24]`` to ``group_index[3][0]``), a weak gate driving a 414 um wire
with a 2.16 ns transition, where the flow read +0.159. Sign-off takes 1.12 times
the nominal wire capacitance at the slow corner. Run r14 repairs setup at
global route to a 0.3 ns margin.

The sign-off figures are listed in the following table.

==================  ===========  ============  ============
Check               r12          r13           r14
==================  ===========  ============  ============
parasitics          0 of 3       3 of 3        3 of 3
electrical          18 of 19     19 of 19      19 of 19
slack               38 of 42     41 of 42      42 of 42
setup, slow (ns)    pass         -0.158        +0.043
hold slow/typ/fast  pass/-0.005  -             +0.152/+0.122
                    /-0.048                    /+0.040
structure           error        5 of 6        5 of 6
==================  ===========  ============  ============

Structure fails in r13 and r14 on 17 unread inputs (``reg_addr[1:0]`` and
``reg_wdata[31:17]``), which the register map never reads. They are now listed
with their reason. The setup margin of +0.043 ns on the position encoder cone
is thin, and the deck checks (DRC) of r14 have not been run.
