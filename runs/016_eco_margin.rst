.. ============================================================================
.. 016_eco_margin.rst: margin round on the ECO database, and release 1.1
.. ============================================================================

=================================================================
Run 016: margin round on the ECO database, and its sign-off
=================================================================

1 What ran
==========

Run 013's ECO database passed its sign-off with 1.8 ps of setup at SS
and 1.3 ps of hold at FF (run 014). The setup path runs from the input
port req_data[50] into u_ingress, far from the change, and lost its
margin because the ECO route moved the clk_core tree's mean arrival,
from which the port budgets count, about 15 ps later
(013_eco_closure.rst, section 3). A top that times the block flat can
read hold inside the block a few picoseconds worse than the block's own
sign-off does ('signoff help closing', asap7 at 20,000 cells and more),
and 33 endpoints of the ECO database had less than 6 ps of hold at FF.

Commit 3f0c413 added a margin round to the ECO flow (eco/flow/eco_margin.tcl,
eco/flow/eco_fill.tcl, eco/README.rst section 4.2), after the ECO route
and ahead of the flow's finishing steps. ``make eco-flow`` then ran on
the frozen routed database of run 011, which it did not rebuild, with 8
threads. It synthesized nothing new, routed the splice of run 013 again
and ran the round; ``make eco-checks``, ``make handoff``, ``make views``
and ``make signoff SIGNOFF_FLAGS=--record`` followed, and ``signoff run
--release`` of each configuration with an --out folder of its own.

The ECO route gave the same database as in run 013: after the flat
names, its content digest equals that of run 013's routed ECO
database. Its first attempt stopped again with DRT-1231 on
u_s2_cache/fill_key_q[26]/SI (14.8 min), and the second routed 2,683
nets with no router marker (17.2 min).

2 The round
===========

The round times the routed ECO database on its own extracted wires
with the flow's SDC, whose port budgets follow the extracted clock
arrival as the sign-off's do. On run 013's database this timing read
+1.2 ps of setup at SS and +1.3 ps of hold at FF, against +1.8 and
+1.3 ps in sign-off, and 33 endpoints under 6 ps of hold at FF, as the
sign-off's own timing counts them. The flow's earlier ECO report
(eco_timing_final.rpt) reads the static input delays of the frozen
database's SDC and showed +15.0 ps of setup there.

Its aims in that timing are 15 ps of setup at SS and 10 ps of hold at
FF. eco_margin.rpt:

::

   ECO margin, before: functional setup SS 1.2 ps (11 endpoints under 15 ps), hold FF 1.3 ps (194 endpoints under 10 ps)
   ECO margin, after the flavour swaps: functional setup SS 15.9 ps (0 endpoints under 15 ps), hold FF 1.3 ps (194 endpoints under 10 ps)
   ECO margin, after the hold repair (placement estimates of the new nets): functional setup SS 15.9 ps (0 endpoints under 15 ps), hold FF 10.1 ps (0 endpoints under 10 ps)
   ECO margin: 6 cells changed flavour, 0 hold endpoints mended by hand
   ECO fill: 108 new cells, 83063 fill cells listed, 82926 put back, 259 added beside the new cells

and the frozen round's summary line (route_eco_after.rpt):

::

   Route eco: 0 clock pins moved, 108 cells added, 0 resized, 6 of threshold flavour only, 0 removed,
   0 hold endpoints mended by hand, 233 nets routed again, 0 more nets ripped up after DRT-1231 in 1 attempts, 0 router markers

Six cells went from RVT to LVT in place: u_ingress/_2526_,
place11767, place11768 and place11770, and u_axi_read/_1363_ and
place11259; three of them lie on the input paths from req_data[50] and
axi_arready. The hold repair added 108 BUFx2 (RVT) cells: 44 in
u_context, 37 in u_walker, 21 at the top level, 3 in u_ingress, 2 in
u_park and 1 in u_s1_cache. runs/016_eco_margin_die.png shows them
outlined in red on the whole die (``make eco-margin-picture``); they
stand beside the context registers in the west and the walker slots in
the south band, none in the stage-2 channel. The session took 19.3 min
and 23.1 GB, one detailed route of the touched nets without a DRT-1231
stop. After routing, the flow's timing read +15.9 ps of setup at SS and
+6.7 ps of hold at FF: the new nets' routed wires took 3.4 ps of the
hold aim, as the frozen round's had taken 3.7 ps (run 011).

3 Figures before and after
==========================

The columns give the sign-off of run 013's database (run 014) and of
this run's. Timing through the macros, power and IR drop rest on the
typical-only macro views and are estimates.

======================================  ==========================  ==========================
Figure (sign-off)                       run 014 (database of 013)   run 016
======================================  ==========================  ==========================
setup WNS, SS                           +1.8 ps                     +15.9 ps
setup WNS, TT and FF                    +146.6 ps, +214.3 ps        +147.1 ps, +214.5 ps
hold WNS, FF                            +1.3 ps                     +6.7 ps
hold WNS, TT and SS                     +7.2 ps, +18.1 ps           +17.5 ps, +18.8 ps
endpoints under 6 ps of hold, FF        33                          0
endpoints under 10 ps of setup, SS      2                           0
worst setup endpoint                    u_ingress/req_stream_ready  u_walker/completion_page[21]
                                        [3] from req_data[50]       from u_lookup/p4_completion
port register skew, SS                  43.4 ps (bar 55.6)          42.9 ps
clock pin slew, TT                      42.7 ps                     42.7 ps
data slew, SS                           0.308 ns                    0.308 ns
cells added ([frozen])                  719                         827
cells moved, removed ([frozen])         0, 0                        0, 0
cells resized ([frozen])                0                           6 (threshold flavour only)
nets routed again ([frozen])            2,587                       2,837
cell area                               7,951.5 um2                 7,959.4 um2
power on the workload                   109.2 mW (estimate)         109.2 mW (estimate)
static IR drop, VDD                     2.04% (estimate)            2.04% (estimate)
======================================  ==========================  ==========================

The worst setup path of the ECO database now runs between two frozen
registers, from u_lookup/p4_completion to u_walker/completion_page[21]
(+15.9 ps; +20.6 ps in the frozen block's sign-off), and the former
worst path, from req_data[50] to u_ingress/req_stream_ready[3], has
+42.2 ps (+15.9 ps in the frozen block). The two endpoints under
10 ps of hold at FF are walker slot base registers
(u_walker/g_slot[7].u_slot/s2_base[27] and g_slot[1].u_slot/s2_base[33],
+6.7 and +6.8 ps), each behind one of the new buffers.

The ECO's timing views changed with the database: the port arcs of the
committed Liberty files follow the frozen block's within 18.1 ps, the
setup of req_valid and req_data at SS being 134.5 ps against 152.6 ps
(doc/integration.rst, section 7). The LEF abstract and the pin order
did not change.

4 Sign-off and own checks
=========================

===========================  ======================================  ======================================
Run                          ptw_top                                 ptw_top_eco
===========================  ======================================  ======================================
``make signoff``, record     SIGNOFF PASS: 29 passed                 SIGNOFF PASS: 30 passed
``signoff run --release``    SIGNOFF PASS: 30 passed, record 18      SIGNOFF PASS: 31 passed, record 20
                             of 18, rebuilt views 4 of 4             of 20, rebuilt views 4 of 4
own checks                   scan shift, SLVT share, clock skew at   the same; chains of 1,050 and 1,051
                             SS and FF, floorplan: all pass          flops, SLVT 0%, LVT 36.0%
===========================  ======================================  ======================================

``make signoff`` rebuilt no stage of the frozen block, whose figures
equal run 011's. The own clock check of the ECO database reads clk_core
at SS with a mean of 425.6 ps (364.5 to 514.0 ps) and a port skew of
47.1 ps against the bar of 55.6 ps, and at FF a mean of 245.3 ps.

5 Not checked, and open
=======================

- eco_margin.tcl stops (FLW-0971, FLW-0972) if a repair removed a
  frozen cell or changed its footprint. After the run, ``make
  eco-margin-guard-fail`` gave it a setup repair that widens the frozen
  buffer u_ingress/place11767 (tests/cases/eco_margin_guard), and it
  stopped with FLW-0972. The removal stop (FLW-0971) has not been seen
  to fail. eco_fill.tcl's stop on a database that still holds its fill
  (FLW-0974) was seen to fail on the routed ECO database (``make
  eco-fill-guard-fail``).
- The same guard case left 194 endpoints under the hold aim for the
  round's own delay buffers, and showed that the round, as run here,
  aborted OpenSTA once more than one endpoint was left: it read the
  path ends found before the first buffer went in. In this run the
  repair left none, so no buffer went in by hand. The script now names
  the endpoints before any edit (commit 20e7a60).
- The ECO flow's first final report (eco_timing_final.rpt) still reads
  the frozen database's static input delays, and shows +3.4 ps of hold
  at FF where the sign-off and the round's timing read +6.7 ps. A second
  report, added after the run's sign-off (eco/flow/eco_budgets.tcl,
  eco_timing_budgets.rpt), reads the flow's SDC with the port budgets
  counted from the final database's own extracted tree; on this
  database it gave +15.9 ps of setup at SS and +6.7 ps of hold at FF,
  with no endpoint under 10 ps of setup or 6 ps of hold, as the
  sign-off does. It changes no database.
- The ECO route's first attempt still stops with DRT-1231 and costs
  about 15 minutes of each ECO build.
- The frozen block keeps its 1.3 ps of hold at FF: its flow and
  scripts stay as frozen, so that make rebuilds its database.
