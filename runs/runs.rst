.. ============================================================================
.. runs.rst: table of the implementation runs of ptw_top
.. ============================================================================

=======================
beachcomber-ptw runs
=======================

Each run that decided something has a record of its own in this folder.
The table below gives the figures of each run at the stage it reached.
Timing is at SS in the func mode (5% derates, 10% on the macros, 35 ps
of uncertainty), with placement parasitics, ideal clocks before the
clock tree and propagated clocks after it. Hold is at FF. Area is the standard-cell area
without macros. A dash marks a figure that the run did not produce.

=====  =============================  ============  =========  ===========  =========  ==========  =====  ==========
Run    Change                         Stage         WNS (ps)   TNS (ns)     Hold (ps)  Overflow    DRC    Area (um2)
=====  =============================  ============  =========  ===========  =========  ==========  =====  ==========
001    first bench runs               RTL bench     --         --           --         --          --     --
002    first synthesis, 12 slots      synthesis     --         --           --         --          --     7,731
002    WALK_SLOTS 8                   synthesis     --         --           --         --          --     6,777
003    first placement                global place  -170.6     -154.7       -11.9      --          --     7,563
004    pipelined P5 and slot grant    global place  +5.1       0            -12.0      --          --     7,458
005    trial clock tree and repair    clock tree    +0.1       0            +12.4      --          --     8,528
006    frozen RTL, placement          global place  +18.8      0            -11.9      --          --     7,389
006    frozen RTL, clock tree A       clock tree    +0.5       0            +13.3      --          --     8,649
007    first route, full sign-off     GDS           -28.5      -0.040       +8.0       0           12     8,553
008    cache ways 2.16 um apart       GDS           -14.7      -0.032       -2.4       0           0      8,606
009    clock tree by design, trial E  global route  +4.1       0            +15.0      0           --     --
010    final RTL, tree E, to DR       detailed DR   -11.3      -0.013       +2.8       0           0      --
010    post-route repair              routed        +16.4      0            -2.4       0           0      --
011    ECO round after the repair     GDS           +15.9      0            +1.3       0           0      7,841
012    stage-2 parity ECO on 011      GDS           +3.4       0            +1.3       0           0      7,950
013    parity ECO, second layout      GDS           +1.8       0            +1.3       0           0      7,951
014    release 1.0 sign-off (013)     sign-off      +1.8       0            +1.3       0           0      7,951
015    make signoff, clean checkout   sign-off      +1.8       0            +1.3       0           0      7,951
016    ECO margin round, release 1.1  sign-off      +15.9      0            +6.7       0           0      7,959
017    ECO rebuilt (digests)          GDS           +15.9      0            +6.7       0           0      7,959
018    spares, shift, margin round    sign-off      +19.6      0            +10.1      0           0      7,905
018    parity ECO on the 018 base     sign-off      +15.2      0            +10.1      0           0      8,017
019    context, merge, parity mends   sign-off      +17.5      0            +10.2      0           0      8,098
019    parity ECO on the 019 base     sign-off      +17.1      0            +10.6      0           0      8,208
=====  =============================  ============  =========  ===========  =========  ==========  =====  ==========

Runs 001 to 004 ran on the commits named in their records. A clean
clone of commit 114b11e, run as continuous integration does
(``bash .ci/run``, about 20 minutes), gave the figures of run 004 again:
setup WNS +5.1 ps and TNS 0 at SS, utilization 51.51%, eight chains of
1,035 and 1,036 flops with SCAN PASS, and mutants 26 of 30 and 18 of 20.

Run 010's figures are the post-route repair's reports on extracted
wires, before and after the repair (flow, not sign-off). Run 011's come
from its full sign-off, which passed every check of ptw_top
(011_closure.rst), and run 012's from the sign-off of the ECO database
(012_parity_eco.rst). Run 013 is the ECO's second layout, with the
misses of run 012 mended (013_eco_closure.rst); its row gives the
sign-off's figures of run 014, the release run (014_release.rst), which
signed off both databases. Run 015 rebuilt both from a clean checkout
with one ``make signoff`` and gave the same figures (015_clean_checkout.rst).
Run 016 added a margin round to the ECO flow and rebuilt the ECO
database on the same frozen block; its row gives the ECO's sign-off,
the run of release 1.1 (016_eco_margin.rst). Run 017 rebuilt the ECO
database from its synthesis with the flow's content digests and gave
the same database; its timing column is the flow's report with the
sign-off's port budgets (017_eco_rebuild.rst). Rows 013 to 016 give the
ECO database's figures; the frozen block's stay those of run 011.
Run 018 rebuilt the frozen block with spare cells, shift timing and a
margin round; its row gives the frozen block's sign-off, which failed
only the grid and IR drop checks on the spare cells' supply pins, and
the ECO rebuilt on it, which failed those and the slew of two shift
pins (018_spares_margin.rst). Run 019 mended three faults of the RTL
and of the ECO patch and rebuilt the frozen block on them; its row
gives the frozen block's sign-off, which passed every check, and the
ECO of the mended patch rebuilt on it, whose sign-off passed every
check as well; both are release 1.2 (019_context_merge_parity.rst).

Runs 007 and 008 are routed. Their timing columns come from the
sign-off's own timing on extracted parasitics, their DRC column counts
the router's markers, and their overflow column is global routing's.
The sign-off's full verdict is in each record, and signoff/pending
lists the misses of run 008.

runs/signoff.csv holds the main figures of the latest full sign-off as
written by ``signoff run --record``, and the sign-off's record check
compares later full runs with it.

history.rst gives the releases, the sign-off history of both databases,
the full results of release 1.1 and its known weaknesses.
