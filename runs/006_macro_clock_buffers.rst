.. ============================================================================
.. 006_macro_clock_buffers.rst: own buffers on the macro clock pins
.. ============================================================================

==============================================
Run 006: own buffers on the macro clock pins
==============================================

1 What was run
==============

Three clock trees were built on the placement of the frozen RTL (commit
853d5be, global placement setup WNS +18.8 ps at SS), each with the same
tree and repair settings and six or eight threads. They differ only in
how ``flow/scripts/cts_post.tcl`` joins the 26 macro clock pins to the
register tree after the tree is built.

* A, as committed: each pin joins the nearest register leaf net.
* B: each pin gets a BUFx4 of its own beside it, fed from the net that
  drives that leaf's buffer, so that the macro is clocked one buffer
  earlier than the registers on the leaf.
* C: each pin gets a BUFx4 of its own, fed from the leaf net itself.

2 Cause
=======

Tree A gave the worst hold path of the design into a syndrome log macro
at FF. The path report (OpenSTA on the tree's database, placement
parasitics, clock wires on M5) showed the macro's clock pin 48 ps of wire
from its leaf buffer, with 114 ps of slew at the pin, and the macro
clocked at 345 ps against 215 ps at the registers that write it, which
sit behind the record clock gate.

.. code-block:: text

     8   63.0   50.4   89.0  296.8 ^ clkbuf_leaf_100_clk_core_regs/Y (BUFx8_ASAP7_75t_L)
               114.0   48.4  345.2 ^ u_fault/u_log_hi/u_macro/clk (fakeram7_128x64)
                       50.0  403.2   library hold time

Buffers of their own at the pins were tried to cut that slew and the
macros' lateness.

3 Result
========

The repair's own lines after each tree are given in the table.

=====  =====================  ==============  ================  ==================
Tree   Hold endpoints         Worst hold      Hold TNS          Hold buffers
=====  =====================  ==============  ================  ==================
A      5,541                  -140.1 ps       -82.8 ns          9,587
B      5,360                  -122.7 ps       -68.6 ns          11,872
C      5,524                  -139.3 ps       -81.7 ns          over 12,161, stopped
                                                                (RSZ-0060)
=====  =====================  ==============  ================  ==================

Both trials needed more hold buffers than tree A, so tree A stays. The
macro clock pins therefore keep the slew of their leaf nets, which the
sign-off's clock check judges at TT (run 007). The spread between
branches behind clock gates and the register leaves (about 80 ps at FF)
is the larger cause of the hold buffers, and is not addressed by any
of the three trees.

4 Not run
=========

Trees B and C were not routed. The split of the hold buffers between
macro inputs, scan paths and other paths was not counted.
