.. ============================================================================
.. 002_first_synthesis.rst: cell counts that set WALK_SLOTS
.. ============================================================================

=================================================
Run 002: first synthesis and the walk slot count
=================================================

1 What was run
==============

The full RTL was synthesized with the flow's synthesis step
(``flow/config.mk``, hierarchy kept, SS libraries, LVT, RVT and SLVT
allowed) at WALK_SLOTS 12 and at WALK_SLOTS 8, each on four threads.

2 Counts by kind
================

The counts below are taken from each run's netlist (1_2_yosys.v).

===============  ===============  ===============
Kind             12 slots         8 slots
===============  ===============  ===============
logic            40,083           34,956
inverters        8,431            7,276
buffers          7,104            6,072
flops            9,024            8,013
clock gates      61               53
ties             28               24
macros           22               22
standard cells   64,731           56,394
cell area        7,731 um2        6,777 um2
SLVT share       27.4%            29.5%
===============  ===============  ===============

The largest units at 12 slots were ptw_walk_slot (17,126 cells for 12
slots), ptw_park (12,651), ptw_walk_cache (9,505 for both), ptw_walker
(8,845) and ptw_context (6,666).

3 Decision
==========

The plan estimated about 41,000 synthesized cells at 12 slots, so that
the placed and repaired count would come near 48,000 (review finding
R11). The RTL came out 58% above that. The cell area at 8 slots (6,777
um2) is close to the plan's 6,800 um2, but the count is larger, because
the mapped netlist holds many small cells. WALK_SLOTS is set to 8, the
accepted value nearest the target. The placed count is expected near
62,000, which is still above the planned size and within the
specification's ceiling of 96,000.

The SLVT share at synthesis (29.5% at 8 slots) is over the
specification's 28%. SLVT is therefore taken out of the flow's cell
list, which leaves LVT and RVT, and LVT is unrestricted.
