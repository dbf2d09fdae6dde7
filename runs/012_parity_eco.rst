.. ============================================================================
.. 012_parity_eco.rst: stage-2 parity ECO on the run 011 database
.. ============================================================================

===================================================
Run 012: the stage-2 parity ECO on the frozen block
===================================================

1 What ran
==========

``make eco-flow`` (eco/eco_flow.mk) ran on the routed database of run
011 with 8 threads: synthesis of the patched RTL with the frozen flow's
settings, the splice of the new units into the routed database
(eco/flow/eco_edit.tcl), a detailed route of the touched nets
(eco/flow/eco_route.tcl), the flow's finishing steps and GDS, and the
timing report of eco/flow/eco_timing.tcl at the start and at the end.
Figures below come from those reports, on extracted parasitics, and
from the sign-off of the ECO database (section 4). Paths through the
macros rest on their typical-only views and are estimates.

2 First attempt
===============

The splice added 686 cells: the parity check (515 cells) and the
PARITY_ERRORS counter (143 cells) of the patched netlist, two cells of
the patched parents, 17 scan flops with 2 lockup latches joined to
chain 3, and buffers. Placement moved no frozen cell. Of the 83,194
fill cells, 82,245 went back where no new cell lies, and 776 were added
beside the new cells.

The detailed route of the 1,258 nets without a wire stopped after
17 minutes with DRT-1231 on ``u_s2_cache/fill_key_q[26]/SI``, a frozen
pin beside the new cells. The second attempt took the wires off the
1,320 nets of the cells in the new cells' rows as well, and routed all
2,578 with no marker and no antenna violation in 18 minutes.

The routed result missed setup at SS by 10.7 ps, on a frozen path:

::

   final, functional                        setup SS    -10.7 ps   hold FF      1.3 ps
   final, P4 from the stage-2 macros        setup SS    246.7 ps   hold FF    140.0 ps

   u_lookup/p5_kind[0]$_DFF_P_/QN  ->  u_lookup/_1461_/Y (INVx1)  ...  u_park/g_stream[9].u_state_gate/u_icg/ENA
   frozen:  u_lookup/_1461_/Y  fanout 2   1.7 fF   26.2 ps
   ECO:     u_lookup/_1461_/Y  fanout 3   8.2 fF   69.2 ps

One of the patched parents' cells (eco__05_), placed in the stage-2
channel, took its input from the frozen net p5_kind[0] 33 um away. That
branch added 43 ps on the inverter and 13 ps on the next gate of a
frozen path that had 47.3 ps of slack in run 011. The splice repairs
only paths through new cells, so it left the load alone.

3 Fix and second attempt
========================

eco_edit.tcl now gives each new sink that lies more than 15 um from the
driver of a frozen net that keeps frozen sinks a BUFx2 of its own at
that driver, so the frozen net sees one pin. Macro outputs are left as
they are, since P4 keeps its margin for the parity trees.

The splice then added 716 cells, 30 of them tap buffers (p5_kind,
p5_valid, access_address and access_rdata bits), and 1,287 nets lost or
gained pins. The route stopped with DRT-1231 on the same pin again, and
the second attempt routed 2,730 nets with no marker and no antenna
violation (17.8 and 18.5 minutes, 24.7 GB). The following table gives
the ECO's timing reports before and after (eco_timing_start.rpt and
eco_timing_final.rpt, functional mode, extracted parasitics).

===================================  ==============  ==============
Figure                               frozen, start   ECO, end
===================================  ==============  ==============
setup WNS, SS                        +16.4 ps        +15.1 ps
hold WNS, FF                         +1.3 ps         +1.3 ps
P4 from the stage-2 macros, SS       +275.7 ps       +249.3 ps
P4 into the hit register, SS         +366.8 ps       +322.4 ps
cells added                          --              716
nets routed again                    --              2,730
router markers                       --              0
===================================  ==============  ==============

P4 keeps 249.3 ps of its 275.7 ps, above the 150 ps held for the change.
runs/012_eco_region.png shows the stage-2 channel with the new cells
outlined in red (``make eco-flow``, eco/flow/eco_picture.py); the tap
buffers at frozen drivers lie outside it.

4 Names of the new cells
========================

Two faults of the new cells' names showed only after the route, and
eco/flow/eco_names.tcl now mends both ahead of the finishing steps,
without touching a wire:

1. The scan shift check could not compile the ECO netlist: a net of the
   patched netlist, ``_01_``, repeated the name of a frozen cell, and
   Verilog gives cells and nets of a module one namespace.
2. The frozen database keeps its module hierarchy, and the new units
   have no module instance in it. The SPEF reader split their names at
   '/' and found none of their cells and nets (about 2,000 STA-1648 and
   STA-1650 warnings), so the first timing of the second attempt read
   placement estimates on them. With flat names for their 658 cells
   and 625 nets, the final timing read every net from the extraction,
   with no warning. The table above gives those figures.

5 Sign-off
==========

``make signoff SIGNOFF_FLAGS="--record --release"`` ran the own checks
of both databases (``make final-checks`` and ``make eco-checks``) and
the hand-off views, then stopped at the sign-off, which writes a record
only in a run of its own (SIGNOFF ERROR). The sign-off runs were then
started by hand on the same databases: ``signoff run
signoff/ptw_top_eco.toml --record`` and, for the frozen block, whose
record run 011 had written, ``signoff run signoff/ptw_top.toml
--release``. The frozen block gave SIGNOFF PASS (30 checks passed). The
ECO's run passed 28 checks and failed two, as the following table gives.

==========================  ======================================================================
Check                       Result on the ECO database
==========================  ======================================================================
frozen                      pins, pin order, outline and placement: 0 changes; 716 cells added,
                            0 moved, 2,595 nets routed again
slack                       setup +3.4 ps at SS (req_data[48] to u_ingress/occupancy[7][2]),
                            hold +1.3 ps at FF
clocks                      clock pin slew 42.7 ps at TT, port skew 40.9 ps at SS
goals                       bench_parity_errors_counted 1, bench_parity_hit_latency_cycles 6
electrical                  FAIL: data slew 0.371 ns at SS against 0.32 ns on 13 pins, worst
                            u_parity_errors__214_/B and the frozen u_context/_9447_/Y (0.365 ns)
gatesim                     FAIL: cases one_stream,parity_limit and full_queue,parity on both
                            netlists: "0 macro models named u_s2_cache.u_tag0, expected 1"
equiv, rtl, lvs, drc        passed
==========================  ======================================================================

The slew miss comes from nets that the splice repaired on placement
estimates: the counter's read multiplexer in the stage-2 channel reads
the register file's data from u_context, and those frozen drivers kept
their size. The gate-level failure is the bench's: its flip injection
looks for the tag macro's model by the RTL instance path, which the
netlists do not keep, so the parity cases stop at their first
injection. Both stand in signoff/pending. Neither had a second attempt
in this run: a repair round on the routed ECO database (as
flow/scripts/route_eco.tcl does for the frozen block) and an injection
path that holds in the netlists are the next steps.

The own checks on the ECO database passed (SCAN PASS with chain 3 at
1,065 flops, VT PASS, CLOCK SKEW PASS at both corners) except the
chain balance of checks/floorplan_check.py --final, since the 17 new
flops all joined chain 3; it stands in signoff/pending as
eco_scan_chain_balance.
