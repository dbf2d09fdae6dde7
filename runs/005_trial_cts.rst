.. ============================================================================
.. 005_trial_cts.rst: trial clock tree on the placed design
.. ============================================================================

==========================================
Run 005: trial clock tree and repair
==========================================

1 What was run
==============

``make cts`` in a clean clone of commit 114b11e, after the placement of
run 004, on eight threads (405 seconds for the tree and its repair). The
macro clock pins are taken off before the tree and joined to the
register tree after it, the SDC is read again with the tree built, and
timing is repaired at SS and FF together with a 15 ps hold margin and
the worst 20% of the setup endpoints. This run decides nothing yet: it
shows where the clock stage stands for the next work.

2 Result
========

The flow's own report after the tree gives the figures below.

==================================  ==================
Figure                              After the tree
==================================  ==================
setup WNS at SS                     +0.1 ps
setup TNS at SS                     0
hold WNS at SS                      +18.5 ps
hold WNS at FF                      +12.4 ps
cells (taps and macros aside)       67,185
buffers                             15,860
cell area                           8,528 um2
utilization                         55.20%
stage-2 channel density             49.3%
==================================  ==================

The repair's own lines were:

.. code-block:: text

   [INFO RSZ-0094] Found 600 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 43 buffers.
   [INFO RSZ-0051] Resized 193 instances: 66 up, 0 up match, 0 down, 127 VT
   [INFO RSZ-0046] Found 5638 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10362 hold buffers.

The worst setup paths run from the stage-1 hit register and the P3
register into the stage-2 PLRU state.

The clock check ``checks/clock_skew.tcl`` on this database, with
placement parasitics and clock wires on M5, gave the figures below. The
bar is the sign-off's: port registers within 5% of the period or 30 ps
of the mean arrival, whichever is larger.

==========  ======  ===============================  ==========  ===================  ==========
Clock       Corner  Insertion mean, min, max (ps)    Skew (ps)   Worst port register  Bar (ps)
==========  ======  ===============================  ==========  ===================  ==========
clk_core    slow    380.0, 332.1, 428.8              96.7        34.6 off the mean    55.6
clk_reg     slow    105.4, 101.7, 109.3              7.6         4.0 off the mean     200.0
clk_core    fast    217.3, 190.1, 256.1              65.9        24.6 off the mean    55.6
clk_reg     fast    60.5, 55.9, 64.3                 8.3         3.8 off the mean     200.0
==========  ======  ===============================  ==========  ===================  ==========

The check passed at both corners.

3 Diagnosis
===========

Hold repair added 10,362 buffers, about twice the plan's 5,000 to 7,000
for the whole flow. The plan expected the macro inputs (about 50 ps of
hold each) and the scan paths to need them; which of the two dominates
has not been measured. These buffers take the count to 67,185 cells, and
they are the first thing to look at before routing.

4 Not run
=========

Routing, extraction and the sign-off's timing have not run on this
tree, so the figures above use placement parasitics and are no sign-off
figures. Timing through the macros rests on their typical-only Liberty
and is an estimate.
