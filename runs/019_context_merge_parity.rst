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
cores at 2.0 GHz. The stages that finished gave the following figures,
from the flow's reports.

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
detailed route, iteration 0    29,647 markers
detailed route, iteration 1    5,397 markers, 69 minutes for both
detailed route, iteration 2    4,569 markers, 51 minutes
=============================  ===========================================

Synthesis gives 1,604 cells more than on release 1.1's RTL. Run 018's
RTL differs from release 1.1's only in flow steps after synthesis, so
the difference is the mends', and the commit term in the next state of
each of the 256 parking entries is the likely bulk of it (the split by
unit was not measured). The first detailed
route took 62 minutes in all in run 018 on another machine. Here its
first two iterations took 69 minutes, and the run was in iteration 3,
3 h 16 min after the route began, when work stopped at 21:10 UTC. It
did not reach the repair rounds, the final database or sign-off, and
its databases were lost with the stop.

3 What failed or went unchecked
===============================

- Neither database has been built from the mended RTL to GDS, and
  neither has been signed off. views/ holds release 1.1's views, which
  carry the three faults.
- The ECO flow's synthesis of the patched RTL ran (``make eco-synth``),
  and its layout did not.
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
