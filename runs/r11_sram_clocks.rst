.. ----------------------------------------------------------------------------
.. r11_sram_clocks.rst : early macro clocks for the SRAM reads
.. ----------------------------------------------------------------------------

=====================================
r5 to r11: SRAM read paths
=====================================

1 Failing paths
===============

Read data leaves a two-port macro 5.25 to 5.33 ns after its clock at the slow
corner. With ideal clocks at placement three port-B reads failed, among them
ch1 ``record_fifo`` bank 0 at -0.154 ns and ch1 ``rebuild_fifo`` bank 0 at
-0.138 ns, and every BIST collar read failed by 0.57 to 1.64 ns because the
collar compared the macro's pin combinationally.

2 Diagnosis and fix
===================

The collar now registers read data at the pin and compares from that register
(RTL change). After the tree, each macro clock pin is moved up its own branch,
through buffers only, until it leads the earliest register that its read data
reaches by at least 0.4 ns. A first attempt (r5) hung the macro clock pins on
the clock of their port's registers and put the clk_buf write ports on a gated
clk_core net, and was replaced. A tree with a 100 um buffer distance was 21 to
30 levels deep with 3.1 to 3.9 ns of latency, and the distance was dropped.

3 Result
========

Every port leads its capture registers by 0.40 to 0.85 ns. At global route
(r11) the worst port-B read is ch0 ``rebuild_fifo`` bank 0 at +0.306 ns, and the
worst collar read is ch0 ``rebuild_fifo`` bank 1 at +0.004 ns in func and
-0.060 ns in shift, where the capture flop was placed 375 um from the pin. That
flop is the next fix: capture registers placed against their macro's pin edge
by script.
