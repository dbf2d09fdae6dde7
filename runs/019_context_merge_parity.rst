.. ============================================================================
.. 019_context_merge_parity.rst: RTL mends, both databases rebuilt, release 1.2
.. ============================================================================

=============================================================
Run 019: context commit, stage-2 merge and parity count mends
=============================================================

1 What changed
==============

Three faults of the RTL of release 1.1 were mended, each with a bench
test that fails on the RTL before the mend (commit ddd805f) and passes
on the mended RTL.

A request looked up under one context and walked after a CONTEXT_COMMIT
of its stream got a translation mixed from both contexts. A slot loaded
for a stage-2 walk alone took the IPA, stage-1 attributes and bypass bit
from the parked result word, computed with the context copied in P1,
and the VMID and stage-2 base from the context copied at dispatch.
ptw_context now tells the parking buffer on which edge a commit takes
effect, and the parking buffer turns every such stage-2 walk into a
full walk under the context copied at dispatch (beachcomber-ptw
specification, section 7.1). The test commit_race sweeps a commit from
context A to context B over 126 trials. On the RTL before the mend it
stops with 13 errors, for example::

   request 0 (stream 0 trans_id 000 va 020000000957): seen 0c400020000093000000 expected 08acf000000092000000

which is B's stage-2 leaf for A's IPA with A's bypass bit. On the
mended RTL each translation is wholly A's or wholly B's.

A walker lookup merged only with a slot that had entered its stage-2
walk, which a slot does two cycles after its own miss leaves P5, so two
lookups of one {VMID, IPA page} one cycle apart walked the page twice.
A slot now counts as walking from the cycle in which its miss returns to
it. The test merge_window counts the reads of each stage-2 descriptor.
Before the mend::

   stage-2 descriptor 070000006020 read 2 times, expected 1

and after it every descriptor is read once for each page.

The parity ECO counted a failing lookup only when it was a request's,
so a corrupt entry that only walks looked up, such as the stage-2 entry
of a stage-1 table page, was found, treated as a miss and refilled
without a count. PARITY_ERRORS now adds one for every stage-2 lookup
that finds a failing matching way (beachcomber-ptw interface
description, section 7.3). The ECO bench's test parity_walk fails on
the old patch (``register 03 reads 00000000, expected 00000001``) and
passes on the new one, and the expectations of the parity and
parity_limit runs follow the new rule.

The ECO's lockup latches are DLLx2 instead of DLLx1, since the latch
drives the wire from the frozen flop to the new flops and run 018 broke
the 320 ps slew limit there.

The bench (16 of 16), the ECO bench (16 of 16), the reset check, the
function check with mutants (28 of 30 and 18 of 20, the same four
survivors as before, none in the mended logic) and ``bash .ci/run`` on
a clean clone of commit 5bc28ce with an empty HOME passed.

2 The rebuild
=============

``make final`` started from an empty build folder on the mended RTL
(commit 5bc28ce's RTL) at 17:12 UTC with 8 threads, on a machine of 15
cores at 2.0 GHz. The stages gave the following figures, from the
flow's reports.

=============================  ===========================================
Stage                          Figure
=============================  ===========================================
synthesis                      57,608 cells (release 1.1: 56,004)
spare step                     35 islands, 914 cells, 1.6% of 56,214 placed
                               cells, utilization 52.39% before and 52.70%
                               after, farthest placed cell 24.0 um
global placement               setup -1.3 ps at SS, hold -11.8 ps at FF
clock tree and repair          setup +1.2 ps at SS, hold +13.6 ps at FF
global route                   0 overflow, 682,277 um
detailed route                 markers after iterations 0 to 5: 29,647,
                               5,397, 4,569, 233, 25, 0; 2 h 19 min at 12
                               threads, peak 25.3 GB
repair round                   worst setup at SS before it -23.5 ps
                               (u_walker/g_slot[3].u_slot/state[0] to
                               u_walker/descriptor_page[10]); 16 clock pins
                               moved, 79 cells added, 4 resized, 5 of
                               threshold flavour only, 180 nets routed
                               again, 0 router markers
ECO round                      clock slew at TT worst 48.9 ps, 0 of 8,603
                               sink pins over 60 ps, nothing changed
margin round                   setup at SS 17.5 ps; hold at FF 5.2 ps
                               (13 endpoints under 10 ps) before, 10.1 ps
                               after; 13 cells added, 26 nets routed
                               again, 0 router markers
final report (6_final)         setup WNS +17.5 ps at SS, hold WNS +4.1 ps
                               at FF and +22.3 ps at SS
=============================  ===========================================

Synthesis gives 1,604 cells more than on release 1.1's RTL. Run 018's
RTL differs from release 1.1's only in flow steps after synthesis, so
the difference is the mends', and the commit term in the next state of
each of the 256 parking entries is the likely bulk of it (the split by
unit was not measured). The worst path before the repair round runs
from a walk slot's state to the walker's shared descriptor page, which
the walk-merge mend lengthened (a slot's own returning miss now counts
as walking); the repair round and the margin round left it at +22.3 ps.

The first detailed route ran with 8 threads and was in iteration 4,
after 3 h 10 min, when work stopped at 21:10 UTC; its iterations took
47, 69, 51 and 23 minutes. The global route database was kept, and
the detailed route started again from it with 12 threads (commit
db31921, which gives detailed routing and the repair rounds after it
their own thread count, FLOW_ROUTE_CORES and ECO_ROUTE_CORES). Its
first four iterations gave the same marker counts as with 8 threads.
Restarting needed the synthesis digest written again for the new
flow/flow.mk and the databases up to the clock tree marked newer
than it by date. ORFS's own finish step then found its floorplan
older than the synthesis database and ran floorplan and placement
again (the same scripts and settings) and began its clock tree; that
was stopped, the dates of every stage's database were set again in
stage order, and the finish step ran on the routed database of the
margin round. The clock tree, routes and repair rounds of the final
database are those of the table above.

The frozen block's own checks (``make final-checks``) passed: scan
shift, SLVT share 0.00%, clock skew at both corners (clk_core 84.3 ps
of skew at FF, worst port register 28.0 ps off against 55.6), the spare
check (35 islands of 490 gates, 210 delay cells, 74 flops and 140 tie
cells, farthest cell 28.9 um from an island centre against 30 um) and
the floorplan check (outline 2.0000:1, 22 macros with halos, 410 pins,
M2 to M7, 8 chains of 1,059 and 1,060 flops). The picture
(019_ptw_top_units.png) colours each cell by its unit and draws the
spare islands in black.

3 Sign-off of the frozen block
==============================

``make handoff-ptw_top`` and ``make views-ptw_top`` wrote the views of
the final database (commit b2d7606: new slow and fast timing views and
the spare list; the LEF and the pin order are unchanged), and
``signoff run signoff/ptw_top.toml --record`` then gave::

   SIGNOFF PASS ptw_top: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: synth_cells=57586 cell_area_um2=8097.5 wire_length_um=5.6547e+05 power_mw=109.24 setup_slack_ns=0.017469 hold_slack_ns=0.010244

The grid and IR drop checks that failed in run 018 pass: static IR drop
2.04% on VDD and 1.97% on VSS (estimates: the SRAM views are typical
only). The signoff/pending rows ptw_top:grid and ptw_top:ir were taken
off before the run. The function check's mutants left the same four
survivors as on the bench (verification plan, section 7).

4 The ECO database
==================

``make eco-flow`` laid the mended parity patch out on run 019's frozen
routed database, with 8 threads and 12 for the two detailed routes. The
patched RTL had been synthesized with the frozen flow's settings. The
steps gave the following figures, from the ECO flow's reports
(build/eco/flow/reports).

=============================  ===========================================
Step                           Figure
=============================  ===========================================
splice and placement           718 cells added (515 of the parity check,
(eco_edit.tcl, 6 min 26 s)     146 of the counter, 17 flops, 9 DLLx2
                               lockup latches), 32 of them beside far
                               frozen sinks; no frozen cell moved; 1,297
                               nets to route
ECO route (eco_route.tcl,      one attempt, markers after iterations 0 to
1 h 24 min at 12 threads,      6: 3,403, 562, 539, 35, 1, 1, 0; no antenna
peak 29.3 GB)                  violation; 11 tree nets routed here, 25
                               other tree nets rewired, 0 new wires
                               within a tree rule's spacing from M4 up
margin round, first            setup +17.2 ps at SS, hold +8.1 ps at FF
                               (4 endpoints under 10 ps) before it; 4
                               hold buffers; 6 pins over the 320 ps data
                               slew limit at SS, on one net
margin round, with the slew    1 slew buffer, 4 hold buffers, 10 nets
step (35 min 30 s at 12        routed again, 0 router markers; slew 0
threads, peak 24.9 GB)         (worst slack 25.8 ps); hold +10.7 ps at FF
fill                           84,028 of 84,034 fill cells put back under
                               their names, 13 added beside the 5 new
                               cells
final report, port budgets of  setup +17.1 ps at SS, hold +10.8 ps at FF,
the extracted tree             0 endpoints under 10 ps of setup or 6 ps
(eco_timing_budgets.rpt)       of hold
=============================  ===========================================

The ECO route had finished and the margin round was in its detailed
route when work stopped; the round ran again from the named route
database. The first margin round's database
passed the grid and IR drop checks (``signoff run --only
grid,ir,electrical``: nothing failed under the pending rows
ptw_top_eco:grid and ptw_top_eco:ir, which were then taken off), but 6
pins broke the data slew limit in both modes, all on one net: the last
new flop of a chain, u_parity_errors_count[11] (SDFHx1, output QN),
drives its own logic and the shift input of the frozen flop that
followed the cut, u_context/g_context[15].stored_s2_base[6]/SI, 82 um
away (326.6 ps against 320 ps). The DLLx2 lockup latches had cured run
018's miss at the entry to the new flops; this net is the exit.
eco_margin.tcl now gives each net over a slew limit one BUFx4 beside its
driver for its loads more than 20 um away, so that no frozen cell
changes (Stage-2 parity ECO, section 4.2), and the margin round ran
again on the same route database.

The ECO's own checks (``make eco-checks``) passed scan shift (8 chains
of 1,061 and 1,062 flops), SLVT share 0.00%, clock skew at both corners,
the spare check and the floorplan check. The clock insertion check
failed at SS: over the frozen block's 8,394 register clock pins the
ECO's clk_core insertion is 430.7 ps mean (380.6 to 511.9) against
427.2 ps (377.3 to 508.9), +3.5, +3.3 and +3.0 ps against the project's
3 ps target; at FF it passes (+1.7, +1.6, +1.6 ps). On the first margin
round's database it read +2.8, +2.7 and +2.3 ps at SS, so the second
round's 10 rerouted nets add about 0.7 ps; which net does it was not
traced. The row eco_clock_insertion of signoff/pending carries it.
runs/019_eco_die.png outlines the 718 cells of the change in red on the
whole die.

5 Sign-off of the ECO database and release 1.2
==============================================

``make handoff-ptw_top_eco`` and ``make views-ptw_top_eco`` wrote the
ECO's views (commit 248e7e2: new slow and fast timing views and a spare
list; the LEF and the pin order are unchanged), and ``signoff run
signoff/ptw_top_eco.toml --record`` then gave::

   SIGNOFF PASS ptw_top_eco: 30 passed; not applicable: antenna, levels, faults, record
   figures: bench_hit_throughput_pct=100 bench_bypass_latency_cycles=6 bench_parity_errors_counted=2
            bench_parity_hit_latency_cycles=6 bench_drain_rate_pct=99 synth_cells=58081 cell_area_um2=8208.2
            wire_length_um=5.7353e+05 power_mw=109.28 setup_slack_ns=0.017132 hold_slack_ns=0.010624

The [frozen] check found no change to the frozen block's pins, pin
order, outline or placement. The grid and IR drop checks pass (IR drop
2.04% on VDD and 1.97% on VSS, estimates: the SRAM views are typical
only), and the worst data slew at SS is 0.294 ns against 0.32 ns. Hold
at FF is +10.6 ps (from req_data[20] into u_ingress/p1_word[20]) and
setup at SS +17.1 ps, with no endpoint under 6 ps of hold at FF or
10 ps of setup at SS. The function check's mutants left three
survivors, at the sites of the frozen block's four. The row
eco_clock_insertion of signoff/pending is the project's own and no
sign-off item.

Commit 21686ae holds runs/signoff.csv from that run. On it,
``signoff run --release`` of each database, in runs of their own with
their own output folders, gave::

   SIGNOFF PASS ptw_top: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ptw_top_eco: 31 passed; not applicable: antenna, levels, faults

with the record check among the passed ones and the same figures as
the record runs. These are release 1.2. ``bash .ci/run`` on a clean
clone of commit 248e7e2 with an empty HOME passed (CI EXIT 0).

6 What failed or went unchecked
===============================

- The ECO's clk_core insertion at SS misses the project's own 3 ps
  target by up to 0.5 ps (section 4); signoff/pending keeps the row
  eco_clock_insertion. Sign-off's clock and timing checks pass.
- The margin round's slew step acted on one net with far loads. Its
  branches for a net without far loads and for a net with a port were
  not reached, and the step has not been run on a bad input.
- The ECO's guard targets (``make eco-guard-fail``, ``make
  eco-fill-guard-fail``, ``make eco-margin-guard-fail``) were not run
  on run 019's databases.
- ``make eco-checks`` and ``make handoff-ptw_top_eco`` started together
  both rewrote the ECO's input digests, and eco-checks stopped at its
  first step (a digest file moved away under it). It ran again alone
  and gave the results of section 4; the two targets are not safe to
  run side by side.
- A first start of this rebuild, on commit c6e0dc3, was stopped in its
  detailed route, because the reset check (Icarus) rejected the
  parking buffer's commit history as a function argument with an
  unpacked dimension. The history became one packed vector with the
  same logic, and the rebuild started again.
- commit_race infers where each commit lands from the pattern of A and B
  results, not from internal state, and its sweep windows assume 8 walk
  slots and the present register bridge latency.
- The ECO bench's macro monitor cannot see which key a lookup compares,
  so its count stands only where the failing entry's key is the only one
  looked up in its set.
