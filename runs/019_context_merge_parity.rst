.. ============================================================================
.. 019_context_merge_parity.rst: RTL mends and the rebuild that began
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

4 What failed or went unchecked
===============================

- The ECO database of the mended patch on this frozen block was being
  laid out (``make eco-flow``: the splice and placement were done and
  the ECO route was running) when this record was written; it is not
  signed off, and views/ptw_top_eco still holds release 1.1's ECO
  views.
- The frozen block's ``signoff run --release`` on commit daf7eb9 gave
  SIGNOFF PASS (30 checks passed, the record check among them, with
  the same figures); no release run of the ECO database has been made.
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
