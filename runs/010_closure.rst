.. ============================================================================
.. 010_closure.rst: closure run on the final RTL, to detailed routing
.. ============================================================================

========================================================
Run 010: the final RTL through the designed clock tree
========================================================

What ran
========

A clean clone of commit fedb68c (the RTL of 2e6783a with the parking
rows written whole, see doc/specification.rst, section 14), with build/
as its only work folder, ran ``make detailed FLOW_CORES=8`` and then
``make route`` with the post-route repair of flow/scripts/route_repair.tcl.
The clock tree is the one of run 009 (trial E): macro clock pins hung
on the register tree after the tree is built, leaf buffers moved to
their registers, wide leaf nets split, delay buffers ahead of the
clock gates and macros.

Figures come from the flow's own reports (flow/scripts/report_timing.tcl
with placement or global-route parasitics before detailed routing, and
the extracted parasitics of route_repair_extract.tcl after it). They are
not sign-off figures: no ``signoff run`` has read this database.
Timing through the macros rests on their typical-only views and is an
estimate.

Figures by stage
================

==================  ===========  ============  ==========  ============
Stage               Setup SS     TNS SS        Hold FF     Hold bufs
==================  ===========  ============  ==========  ============
floorplan           +84.2 ps     0             -17.0 ps    --
global placement    -55.7 ps     -1.919 ns     -10.0 ps    --
clock tree          -0.9 ps      -0.9 ps       +7.8 ps     2,301
global route        --           --            --          +326
detailed route      -11.3 ps     -12.5 ps      +2.8 ps     --
==================  ===========  ============  ==========  ============

The detailed-route row is the repair script's "before" report on the
extracted wires: 3 setup endpoints under 0 at SS, no hold endpoint
under 0, and 6 data pins over the slew limit. Against run 008
(sign-off: -14.7 ps setup, -2.4 ps hold, about 9,600 hold buffers), the
tree of run 009 cut the hold buffers ahead of routing to 2,627.

Clock tree (flow log of the tree step): 26 macro clock pins detached
and hung on the register tree after it, 258 leaf buffers moved to their
registers, 56 leaf nets wider than 25 um split by 145 buffers, 2,847
ungated clk_core registers with a mean arrival of 403.1 ps, 108 delay
buffers ahead of clock gates and macros (46 lifted, worst branch
+107.3 ps from its aim).

Detailed routing: 3,770 s on 8 threads, peak 23.6 GB, no router marker
and no antenna violation.

Post-route repair
=================

The repair gave 268 tree cells and nets flat names, moved 63 register
clock pins to better leaves, inserted 9 buffers on 7 slew nets, resized
9 cells for setup (3 of them by threshold only) and inserted 124 hold
buffers. Its incremental detailed route then stopped in three ways, each
fixed in route_repair.tcl:

1. On the first clone (final RTL 2e6783a), the router stopped with
   DRT-1231 on a scan-enable pin of a cell that the repair had not
   touched (``signoff help closing`` describes it). The detailed route
   now runs in a session of its own; on DRT-1231 the repair session takes
   the wires off the nets on that cell and its neighbours and starts it
   again, up to five times with a widening window.
2. That session read the database without the incremental guides and
   stopped with DRT-0222: the guides now go through a guide file.
3. The guide file still held the old guide of two leaf clock nets that
   had gained a register: the register clock pins were moved before the
   incremental global route began, so it never saw them. It now begins
   before the pin moves.

The third attempt routed in one session with no DRT-1231, so the
retry on DRT-1231 has not been exercised on a database yet, and no
marker: 723 markers after the first iteration, none at the end, about
15 minutes. The repair's report on the extracted wires of the repaired
database (flow/scripts/route_repair.tcl, both modes alike):

=========================  ============  ============
Figure                     before        after
=========================  ============  ============
setup WNS, SS              -11.3 ps      +16.4 ps
setup TNS, SS              -12.5 ps      0
setup endpoints under 0    3             0
hold WNS, FF               +2.8 ps       -2.4 ps
hold endpoints under 0     0             5
data slew violations       6             0
cells added                --            133
nets routed again          --            277
router markers             0             0
=========================  ============  ============

The worst hold path after the repair runs from the input req_data[38]
through its port buffer and one AO21 to u_ingress/p1_word[38] at FF:
arrival 259.9 ps against 262.3 ps required, with the register's clock
at 246.2 ps. The hold repair ran on global-route estimates with a 10 ps
margin, and the rerouted wires and moved clock pins took more than
that on these input paths. They are open for an ECO round on the
routed database.

Sign-off
========

``signoff run signoff/ptw_top.toml -j 8 --record`` on the run 010
database (commit 3df772b, read from a clone outside the project's usual
place, so the lock check was not applicable there) ended SIGNOFF FAIL
with 24 checks passed. Its misses: hold at FF -2.1 ps on 5 of 18,163
endpoints (worst req_data[38] to u_ingress/p1_word[38]), clock pin slew
83.4 ps at TT against 60 ps on 23 of 8,392 pins (worst
u_axi_read/axi_araddr[23]), and pending rows of run 008 that no longer
fail (setup, data slew, port buffers, port skew, RTL registers and
macros), which signoff/pending no longer holds. Setup, data slew,
port-register skew, the RTL comparison, DRC, LVS, parasitics and
gate-level simulation passed. checks/clock_skew.tcl on the final
database and its SPEF passed at SS and FF. Pictures: 010_routing.png,
010_congestion.png, 010_units.png (make pictures).
