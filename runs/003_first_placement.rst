.. ============================================================================
.. 003_first_placement.rst: first global placement of the full design
.. ============================================================================

================================================
Run 003: first global placement at 1,111 ps
================================================

1 What was run
==============

``make place`` on the RTL of commit 9feb294 (WALK_SLOTS 8, LVT and RVT
cells, eight threads): synthesis, floorplan with the derived outline,
macro and pin placement, power grid, scan flop swap, global placement
and scan stitching. It took 11 minutes. Timing is at SS in the func mode
with 5% derates (10% on the macros), 35 ps of uncertainty, ideal clocks
and placement parasitics, before any repair.

2 Floorplan
===========

The outline derivation printed by the floorplan step was as follows.

=======================================  ==============
Term                                     um2
=======================================  ==============
synthesized cells                        6,776.3
scan swap, 8,010 flops x 0.073           584.7
taps, estimated (5,844 cells)            170.4
macros                                   7,624.3
sum / 0.52                               29,131.6
=======================================  ==============

The core is 242.460 x 120.150 um and the die 244.620 x 122.310 um (2:1).
Global placement reached 52.12% utilization, with 43.8% density in the
stage-2 channel. Eight scan chains of 1,000, 1,000, 1,000, 1,000, 1,000,
1,000, 1,000 and 999 flops were stitched, with one lockup latch where
chain 0 passes from the clk_reg flops to the clk_core flops. The check
``checks/floorplan_check.py`` passed all seven of its checks.

.. image:: 003_placement.png

The picture above shows the placed cells coloured by unit (orange is the
walker in the south band, purple the parking buffer in the east, blue
and olive the ingress and contexts in the west).

3 Timing
========

The table below gives the failing endpoints by unit pair.

========================  ==========  ==========
From, to                  WNS (ps)    Endpoints
========================  ==========  ==========
u_lookup, u_egress        -170.6      240
u_lookup, u_replay        -168.5      160
u_lookup, u_park          -165.8      838
u_ingress, u_walker       -142.2      40
u_walker, u_s2_cache      -104.2      1
u_park, u_park            -80.1       19
u_context, u_s2_cache     -62.2       316
========================  ==========  ==========

Setup WNS was -170.6 ps and TNS -154.7 ns over 1,677 endpoints. Hold at
FF was -11.9 ps before any hold repair. The stage-2 read stage P4 had
+253.9 ps, above the 150 ps kept for the parity check.

4 Diagnosis
===========

The worst path starts at the P5 register and runs through the order-head
logic of ptw_park (about 600 ps of gates), a select with fanouts of 31
and 60, and the egress room check into the egress and replay registers.
The second group runs from the P1 valid through the replay's count
compare, the ingress grant and the walker's grant into the walk slot
state. Both hold a decision and its consequences in one cycle, and are
fixed in the RTL by computing the head and room flags and the replay
post one cycle earlier (run 004).
