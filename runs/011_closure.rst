.. ============================================================================
.. 011_closure.rst: frozen block signed off after a post-route ECO round
.. ============================================================================

===============================================
Run 011: the frozen block through the ECO round
===============================================

1 What ran
==========

The machine was new, so build/ started empty. ``make final`` on commit
e0e95c9 rebuilt the frozen block from synthesis with 8 threads, then ran
the post-route repair of run 010 and the new ECO round
(flow/scripts/route_eco.tcl) as its own stage. The ECO round was changed
once (commit 18f4fbd, section 3) and only its stage ran again. The
hand-off views, the own checks (``make final-checks``) and
``signoff run signoff/ptw_top.toml --record`` then ran on that database.

Every stage up to the repair gave the figures of run 010 again, to the
tenth of a picosecond (same RTL, scripts and thread count). Detailed
routing took 3,999 s and 23.6 GB (3,770 s in run 010), the repair 20
minutes and the ECO round 19 minutes.

2 Cause of the two misses of run 010
====================================

Both misses came from the repair's register clock pin moves. To bring
early port registers near the mean arrival, the repair moved 23 AXI
address registers (``u_axi_read/axi_araddr`` and ``skid_address``) from
three early leaves onto one later leaf, clknet_leaf_183_clk_core_regs_split1,
up to 25 um away. That leaf then held 28 registers, and its wire set the
slew at TT. The own typical-corner measure agreed with sign-off:

::

   Route ECO: clock slew at TT, round 1: worst 83.4 ps at u_axi_read/axi_araddr\[23\]$_DFFE_PP_/CLK,
              23 of 8505 sink pins over 60 ps

The hold miss at FF was on the input paths into ``u_ingress/p1_word``,
whose clock pins the repair had moved to a later leaf. The repair timed
them on global-route estimates with a 10 ps margin, and on the
extracted wires they came out at -1.7 ps.

3 The ECO round
===============

The round reads the repaired database with its extraction, measures the
clock pin slew of every register, macro and clock gate at TT in an
OpenROAD session of its own (the flow loads SS and FF only), mends the
slew, repairs hold at FF with a 5 ps margin, and routes the touched nets
with the repair's detailed routing session.

The first version only sized up the leaf driver. BUFx4 to BUFx12 left
64.9 ps on 13 pins and BUFx16f gained almost nothing, since the wire and
not the driver sets that slew. The round now gives the far sinks of such
a leaf a BUFx8 of their own at their centre, which also delays them by
one buffer, towards the mean. A leaf within a quarter of the aim is
still sized up one step (clknet_leaf_10_clk_core_regs_split0, 58.1 ps,
BUFx4 to BUFx8).

The following table gives the round's own reports on extracted wires
(flow/scripts/route_eco.tcl, reports route_eco_before.rpt and
route_eco_after.rpt).

=============================  ==============  ==============
Figure                         before          after
=============================  ==============  ==============
setup WNS, SS                  +15.9 ps        +16.0 ps
hold WNS, FF                   -1.7 ps         +1.3 ps
hold endpoints under 0         4               0
clock pin slew, TT (own)       83.4 ps         44.3 ps
clock sink pins over 60 ps     23 of 8,505     0
cells added                    --              10
cells resized                  --              1
nets routed again              --              22
router markers                 --              0
=============================  ==============  ==============

4 Sign-off
==========

The full sign-off of this database passed every check except two
pending rows of run 010, under which nothing failed any more. They were
removed, so signoff/pending holds no row of ptw_top. The following table gives its
figures against run 010's.

================================  ======================  ====================
Figure (sign-off)                 run 010                 run 011
================================  ======================  ====================
setup WNS, SS                     +16.4 ps                +15.9 ps
hold WNS, FF                      -2.1 ps (5 endpoints)   +1.3 ps
hold WNS, TT and SS               --                      +7.2 ps, +20.1 ps
clock pin slew, TT                83.4 ps (23 pins)       42.7 ps
port register skew, SS            --                      41.4 ps (bar 55.6)
data slew, SS                     --                      0.287 ns (limit 0.32)
cell area                         --                      7,840.7 um2
power on the workload             --                      109.1 mW (estimate)
================================  ======================  ====================

The worst hold path at FF runs from ``u_axi_read/skid_address[36]`` to
the scan input of ``u_axi_read/axi_araddr[23]``, one of the registers
behind the new clock buffer. Its slack of 1.3 ps is small but positive
at every corner.

The own checks on the final database and its SPEF passed:
SCAN PASS (8 chains of 1,048 flops), VT PASS (0% SLVT, 35.5% LVT),
floorplan_check.py PASS, and CLOCK SKEW PASS at both corners, as the
following lines of checks/clock_skew.tcl show (clock, period, registers,
mean, min, max, spread, port registers, port skew, bar, in ps).

::

   SS  clk_core     1111      8308    410.1    353.5    498.9   145.5    732      43.4    55.6
   SS  clk_reg      4000        84    103.3     98.7    127.7    29.0     75      24.4   200.0
   FF  clk_core     1111      8308    237.6    203.4    310.4   107.0    732      26.9    55.6
   FF  clk_reg      4000        84     61.0     57.7     70.7    13.0     75       9.7   200.0

5 Cells
=======

The routed block holds 59,396 cells without taps, fill, decaps and
macros, against 70,099 in run 008. The hold repairs inserted 2,760
buffers (2,301 after the tree, 326 at global route, 124 in the repair
and 9 in the ECO round), against about 9,600 in run 008.

6 Not checked
=============

Timing through the macros and macro power rest on their typical-only
views and are estimates. The sign-off's DRC ran on 65 of the die's 325
windows, and its LVS traced metal to the cells' pins without a device
deck. The ECO round's DRT-1231 retry was not exercised, since no
attempt stopped.
