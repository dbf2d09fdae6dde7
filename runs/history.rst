.. ============================================================================
.. history.rst: releases, sign-off history and known weaknesses
.. ============================================================================

=========================================
beachcomber-ptw releases and sign-off
=========================================

1 Releases
==========

A release is the design, flow, views and sign-off record of one commit.
The table below gives each release with the runs that built and signed
off its two databases. Releases 1.0 and 1.1 carry three faults of the
RTL that release 1.2 mends (beachcomber-ptw specification, section 14).

=======  ========  ================  ====================  ================
Release  Commit    ptw_top database  ptw_top_eco database  Release sign-off
=======  ========  ================  ====================  ================
1.0      b4b07c1   run 011           run 013               run 014
1.1      f8956c1   run 011           run 016               run 016
1.2      21686ae   run 019           run 019               run 019
=======  ========  ================  ====================  ================

2 Release 1.2
=============

Release 1.2 holds both databases on the mended RTL (beachcomber-ptw
specification, section 14): the frozen block of run 019 and the parity
ECO with the mended count laid out on it (019_context_merge_parity.rst).
The frozen block was rebuilt by ``make final`` from an empty build/
folder with the spare cell islands, scan shift timed as one clock and
the margin round of run 018, and the ECO database by ``make eco-flow``
on its routed database, with the margin round's slew step.
``signoff run --record`` and then ``signoff run --release`` passed for
ptw_top (29 and 30 checks) and for ptw_top_eco (30 and 31
checks, the [frozen] check among them: no pin, pin order, outline or
placement of the frozen block changed). The own checks pass on both,
except the project's own target for the ECO's clock insertion at SS
(section 2.2).

The release runs judged commit 21686ae. The frozen block's databases
were built from commit 5bc28ce's RTL with the flow of commit db31921,
and its views committed in b2d7606; the ECO's scripts and views are
those of commit 248e7e2. Later commits change documents only.

2.1 Targets and results
-----------------------

The table below gives each target of the specification with the
figures of both databases from their full ``signoff run`` (run 019) or
the own checks where named. Timing through the macros, power and IR
drop rest on the typical-only macro views and are estimates.

=====================  ===========================  ==========================  ==========================
Target                 Specification                ptw_top                     ptw_top_eco
=====================  ===========================  ==========================  ==========================
core clock, setup      1,111 ps at SS, 35 ps of     +17.5 ps; TT +153.1 ps,     +17.1 ps; TT +151.9 ps,
                       uncertainty, slack >= 0      FF +221.8 ps                FF +220.6 ps
hold                   >= 0 at SS, TT and FF        +22.3, +17.9, +10.2 ps      +22.4, +18.1, +10.6 ps
shift mode             10 ns, 2 ns port budgets     setup +291.2 ps at SS,      setup +292.0 ps at SS,
                                                    hold +10.2 ps at FF         hold +10.6 ps at FF
clock pin slew         at most 60 ps at TT          48.9 ps, 0 of 8,482 pins    48.9 ps, 0 of 8,508 pins
                                                    over                        over
data slew              at most 0.32 ns              0.291 ns at SS              0.294 ns at SS
port register skew     5% of the period or 30 ps    clk_core 39.2 ps at SS      clk_core 39.5 ps at SS
                       from the mean                (bar 55.6), 0 of 731 over   (bar 55.6), 0 of 731 over
clock insertion        reported                     clk_core mean 427.2 ps at   430.7 ps at SS (380.6 to
                                                    SS (377.3 to 508.8), 244.5  511.9), 246.2 ps at FF
                                                    ps at FF (own check)        (own check)
bypass latency, hit    6 cycles, 100, 95            6, 100, 99                  6, 100, 99
throughput, drain
rate
parity goals           errors counted at least 1,   n/a                         2 and 6
                       hit latency at most 6
outline                2:1 east-west, frozen        die 244.620 x 122.310 um,   the same; [frozen] check:
                                                    core 242.460 x 120.150 um   0 changes
starting utilization   52%                          52.70% with the spare       the frozen placement and
                                                    cells                       723 added cells
SLVT share             at most 28%                  0% (own check)              0% (own check)
scan                   8 chains, full scan          8 chains of 1,059 and       8 chains of 1,061 and
                                                    1,060 flops, SCAN PASS      1,062 flops, SCAN PASS
spares                 islands within 30 um of      35 islands, 914 cells,      the same, none used
                       every cell (project)         farthest cell 28.9 um
cells                  about 48,000 placed          57,586 synthesized, 51,575  58,081 synthesized, 52,294
                       (ceiling 96,000)             without buffers and ties    without buffers and ties
signal routing         M1 to M7                     M2 to M7, 0 router          M2 to M7, 0 router
                                                    violations                  violations
static IR drop         3% per rail                  VDD 2.04% (14.3 mV), VSS    VDD 2.04%, VSS 1.97%
                                                    1.97% (13.8 mV)
DRC, LVS               sign-off checks              passed, DRC on 65 of 325    passed, the same limits
                                                    windows, LVS without a
                                                    device deck
power, workload        reported                     109.2 mW                    109.3 mW
mutants                85% of all, 70% in control   28 of 30, 18 of 20          28 of 30, 19 of 20
coverage               90% of lines and branches    99.6% lines, 99.0%          99.6% lines, 99.1%
                                                    branches                    branches
=====================  ===========================  ==========================  ==========================

2.2 Known weaknesses
--------------------

These weaknesses of release 1.2 were found by runs or by reasoning:

- The ECO's clk_core insertion over the frozen block's 8,394 register
  clock pins is +3.5 ps (mean), +3.3 ps (minimum) and +3.0 ps
  (maximum) later at SS than the frozen block's, against the project's
  own target of 3 ps; FF passes (+1.7 ps). The first margin round's
  database read +2.8 ps; the net that adds the rest was not traced
  (signoff/pending, row eco_clock_insertion).
- The frozen flow's repair rounds and the ECO's margin round route
  through flow/scripts/route_repair.tcl, which takes the clock tree's
  spacing rule off while it routes. The ECO route keeps the rule from
  M4 up, and rewired 25 tree nets near the change in run 019.
- Hold at FF passes by 10.2 ps (frozen) and 10.6 ps (ECO), on input
  paths from req_data; flat timing in a top may read a few picoseconds
  worse.
- The first detailed route of the frozen block took 2 h 19 min at 12
  threads (29,647 markers after iteration 0, mostly M2 end-of-line
  keep-out) and the ECO route 1 h 24 min; the cause was not studied.
- The synthesized counts (57,586 and 58,081 cells) lie above the
  planned 48,000 and below the 96,000 ceiling.
- Mutants survive at the same sites in both databases: sweep-time PLRU
  updates whose result no lookup reads, and one walk-slot level bit
  that is overwritten before it is read (four in the frozen block's
  draw, three in the ECO's). They are reasoned equivalent; no proof
  decided them.
- The sign-off's RTL comparison is not a full proof: 14 of 27,378
  compare points (frozen) and 17 of 27,435 (ECO) rest on 20,000 random
  cycles. The final netlist against the synthesized one is proved in
  full.
- The sign-off's DRC judges 65 of the die's 325 windows, and its LVS
  traces metal to the cells' pins without a device deck.
- commit_race infers where each commit lands from the pattern of
  results, not from internal state, and its sweep windows assume 8 walk
  slots and the present register bridge latency. The ECO bench's macro
  monitor counts a failing lookup only where the failing entry's key is
  the only one looked up in its set.
- The starvation bound between streams is met exactly at its limit of
  10 cycles in the bench. Read-ahead case RA3 is not reached from the
  ports, and abort waits are not timed.

3 Release 1.1
=============

Release 1.1 holds the frozen block of release 1.0 and the ECO database
with the margin round (run 016). ``signoff run --release`` passed for
ptw_top (30 checks) and for ptw_top_eco (31 checks) on the databases
that ``make signoff`` built from commit f8956c1, and the own checks of
both pass. The ECO database was rebuilt from the frozen routed database
by ``make eco-flow`` from the committed scripts. The frozen database was
not rebuilt, as its inputs had not changed since runs 011 and 015.

Later commits add documents, the run records, a second final timing
report of the ECO flow (eco/flow/eco_budgets.tcl), content digests of
the ECO steps' inputs, two guard tests, and a fix of the margin round's
hand-mending loop, which run 016 did not reach. Run 017
(017_eco_rebuild.rst) rebuilt the ECO database with those commits from
its synthesis by ``make eco-flow``, and gave databases with the same
content digests as those of release 1.1.

A clean-checkout rebuild of release 1.1 has not been run. Its frozen
block is that of run 015, and its ECO database was rebuilt on it by
``make eco-flow``.

4 Release 1.0
=============

``signoff run --release`` passed for ptw_top (30 checks) and for
ptw_top_eco (31 checks) on the databases that ``make signoff`` built
from commit b4b07c1 (run 014), and the own checks of both pass. The
frozen database was rebuilt by ``make final`` from an empty build/
folder (run 011), and the ECO database by ``make eco-flow`` on it from
the committed scripts (run 013). The release run rebuilt neither, as
their inputs had not changed.

Later commits change documents and run records, and let the ECO's
picture script also draw the whole die (013_eco_die.png). None of them
changes an input of the databases, the views or the sign-off.

5 Frozen block of releases 1.0 and 1.1
======================================

The frozen block ptw_top passes its full sign-off in run 011
(011_closure.rst). ``signoff run signoff/ptw_top.toml`` passed every
check on the database that ``make final`` rebuilt from an empty build/
folder, and ``signoff run signoff/ptw_top.toml --release`` on the same
database gave SIGNOFF PASS with 30 checks passed and nothing pending.
The own checks (scan shift, SLVT share, clock skew at SS and FF,
floorplan) pass on the same database.

The outline is frozen at a die of 244.620 x 122.310 um and a core of
242.460 x 120.150 um. The RTL changed after the freeze for the drain
rate after back-pressure, the read-ahead review findings and the
parking rows' register names (beachcomber-ptw specification, section 14).

Run 011 closed the last two misses of run 010 with an ECO round on the
extracted wires of the repaired database (flow/scripts/route_eco.tcl),
a stage of its own after the post-route repair. The repair's clock pin
moves had loaded one leaf with 23 far AXI address registers (83.4 ps of
clock pin slew at TT) and left 4 input paths 1.7 ps short of hold at
FF. The round gave those registers a clock buffer of their own and
repaired hold on extracted parasitics. It added 10 cells and routed 22
nets again, with no router marker.

010_routing.png shows the routed block as the flow's final report draws
it (run 010, which differs from run 011 by 10 cells). The stage-1 and
stage-2 cache columns run across the middle, the parking macros stand
in the east, the syndrome log in the north-west corner and the walker
in the south band. 010_units.png colours the same cells by unit.

6 ECO database of releases 1.0 and 1.1
======================================

The late change (stage-2 parity check and PARITY_ERRORS, eco/) is built
as an ECO on the frozen database by ``make eco-flow`` (run 013,
013_eco_closure.rst). It added 719 cells beside the stage-2 macros,
beside the register bridge (the counter's read multiplexer) and at the
drivers and chain links that they tap. No frozen cell moved, 2,683 nets
were routed again with no router marker, and P4 had 257.3 ps of slack
against the 150 ps held for the change.

The ECO database ptw_top_eco passes its full sign-off. ``make signoff
SIGNOFF_FLAGS=--record`` (run 014, 014_release.rst) gave SIGNOFF PASS
for ptw_top (29 checks) and ptw_top_eco (30 checks, with the [frozen]
check among them, which found no pin, outline or placement change), and
the own checks of both databases pass.

Run 013 mended the three misses of run 012 at their causes. Data slew
failed because the read multiplexer had stood in the channel, 90 um
from both its source and its sinks. The gate-level parity cases failed
because the bench's flip injection searched for the macro model by its
RTL name. The chain balance failed until the new flops were spread over
all 8 chains.

Run 016 (016_eco_margin.rst) added a margin round to the ECO flow
(Stage-2 parity ECO, section 4.2). On the routed ECO's extracted wires, six
cells went from RVT to LVT in place and 108 hold buffers were added,
and 233 nets were routed again with no router marker. In sign-off, the
ECO database's setup at SS rose from +1.8 to +15.9 ps and its hold at
FF from +1.3 to +6.7 ps, with no endpoint left under 6 ps of hold at FF
or 10 ps of setup at SS, so that a top that times the block flat keeps
some hold margin. ``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF
PASS for ptw_top (29 checks) and ptw_top_eco (30 checks). The [frozen]
check counts 827 cells added, none moved or removed, and the 6 flavour
swaps as resized.

7 Clean checkout
================

Run 015 (015_clean_checkout.rst) repeated the sign-off from a fresh
clone of commit cebcdf2 with an empty build/ folder. One ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt the frozen block and the ECO to GDS in
3 h 31 min on 8 threads, and gave SIGNOFF PASS for ptw_top and
ptw_top_eco with the own checks passing. ``signoff run --release`` then
passed for both. The databases and figures equal those of runs 011, 013
and 014.

The commits after cebcdf2 up to 2d35a44 change documents, run records
and the ECO's scan guard test (``make eco-guard-fail``), and no input of
a database, a view or the sign-off. Run 016 then changed the ECO flow,
its database and its views (release 1.1).

8 Targets and results of release 1.1
====================================

The table below gives each target of the specification with the figure
measured on the frozen block and the run that gave it. Figures of run
011 come from its full ``signoff run`` on the routed database with
extracted parasitics, or from the own checks where named. Timing
through the macros, power and IR drop rest on the typical-only macro
views and are estimates.

=====================  ===========================  =====================================  ===
Target                 Specification                Measured, ptw_top                      Run
=====================  ===========================  =====================================  ===
core clock, setup      1,111 ps at SS, 35 ps of     +15.9 ps; TT +151.5 ps, FF +217.6 ps   011
                       uncertainty, slack >= 0
hold                   >= 0 at SS, TT and FF        +20.1, +7.2, +1.3 ps                   011
register clock         4,000 ps, 100 ps of          met in both modes                      011
                       uncertainty
shift mode             10 ns, 2 ns port budgets     met (sign-off slack check)             011
clock pin slew         at most 60 ps at TT          42.7 ps, 0 of 8,392 pins over          011
data slew              at most 0.32 ns              0.287 ns at SS                         011
port register skew     5% of the period or 30 ps    clk_core 41.4 ps at SS (bar 55.6),     011
                       from the mean                0 of 732 registers over
clock insertion        reported                     clk_core mean 410.1 ps at SS (353.5    011
                                                    to 498.9), 237.6 ps at FF (own check)
hold buffers           project target, at most      2,760                                  011
                       half of run 008's 9,600
bypass latency,        at most 6 cycles             6 (``bench_bypass_latency_cycles``)    011
stage-2 hit
hit throughput         100 per 100 cycles           100 (``bench_hit_throughput_pct``)     011
drain rate after       at least 95 per 100 cycles   99 (``bench_drain_rate_pct``)          011
back-pressure
outline                2:1 east-west, frozen at     die 244.620 x 122.310 um (29,919       011
                       RTL freeze                   um2), core 242.460 x 120.150 um
starting utilization   52%                          51.58% at global placement             008
SLVT share             at most 28%                  0% (LVT 35.5%, RVT 64.5%)              011
scan                   8 chains, full scan          8 chains of 1,048 flops, SCAN PASS     011
                                                    on the routed netlist
cells                  about 48,000 placed          56,004 synthesized, 59,396 after       011
                       (ceiling 96,000)             routing without taps and fill (70,099
                                                    in run 008), 50,353 without buffers
                                                    and ties as the sign-off counts
signal routing         M1 to M7                     M2 to M7, no global overflow, no       011
                                                    router marker
static IR drop         3% per rail at 1.5 mW per    VDD 2.04% (14.3 mV), VSS 1.96%         011
                       macro                        (13.7 mV), estimate
DRC, LVS               sign-off checks              passed, DRC on 65 of 325 windows,      011
                                                    LVS pins traced, no device deck
power, workload        reported                     109.1 mW (estimate)                    011
mutants                26 of 30, 14 of 20 in        28 of 30, 18 of 20                     011
                       control
coverage               90% of lines and branches    99.8% lines, 99.0% branches            011
                       from RTL freeze
=====================  ===========================  =====================================  ===

The ECO database (ptw_top_eco) holds the same limits. The table below
gives its figures where they differ from the frozen block's, from its
full ``signoff run`` (run 016, on the database with the margin round)
and the own checks. Run 014 signed off run 013's database, before the
margin round, with +1.8 ps of setup at SS and +1.3 ps of hold at FF.

=====================  ===========================  =====================================  ===
Target                 Specification                Measured, ptw_top_eco                  Run
=====================  ===========================  =====================================  ===
core clock, setup      1,111 ps at SS, 35 ps of     +15.9 ps; TT +147.1 ps, FF +214.5 ps   016
                       uncertainty, slack >= 0
hold                   >= 0 at SS, TT and FF        +18.8, +17.5, +6.7 ps                  016
data slew              at most 0.32 ns              0.308 ns at SS                         016
clock pin slew         at most 60 ps at TT          42.7 ps                                016
port register skew     5% of the period or 30 ps    clk_core 42.9 ps at SS (bar 55.6)      016
                       from the mean
clock insertion        reported                     clk_core mean 425.6 ps at SS (364.5    016
                                                    to 514.0), 245.3 ps at FF (own check)
parity goals           errors counted at least 1,   1 and 6, on the RTL and both           016
                       hit latency at most 6        netlists
bypass latency, hit    6 cycles, 100, 95            6, 100, 99                             016
throughput, drain
rate
frozen layout          pins, pin order, outline     0 changes; 827 cells added (719 of     016
                       and placement kept           the change, 108 hold buffers), none
                                                    moved or removed, 6 changed threshold
                                                    flavour in place, 2,837 nets routed
                                                    again
P4 slack kept for the  150 ps at SS                 257.3 ps (flow report)                 016
change
gate-level simulation  bench on both netlists       24 of 24 items pass, with the parity   016
                                                    cases
scan                   8 chains, full scan          7 chains of 1,050 flops and one of     016
                                                    1,051, SCAN PASS, chain balance
                                                    passes
cells                  ceiling 96,000               56,956 synthesized, 51,258 without     016
                                                    buffers and ties
static IR drop, power  3% per rail                  2.04% worst rail, 109.2 mW             016
                                                    (estimates)
mutants, coverage      26 of 30, 14 of 20; 90%      28 of 30, 19 of 20; 99.8% lines,       016
                                                    99.1% branches
own checks             scan shift, SLVT share,      SCAN PASS, VT PASS (0% SLVT), CLOCK    016
                       clock skew, floorplan        SKEW PASS, floorplan checks pass
=====================  ===========================  =====================================  ===

The parity goals are ``bench_parity_errors_counted`` and
``bench_parity_hit_latency_cycles``.

9 Known weaknesses of release 1.1
=================================

These weaknesses of release 1.1 were found by runs or by reasoning:

- The frozen block passes hold at FF by 1.3 ps, on the scan input of a
  register behind the ECO round's clock buffer, with 7 endpoints under
  6 ps. Flat timing in an SoC top may read a few picoseconds worse than
  the block alone. Its flow stays as frozen. The ECO database, which
  went through the margin round, passes by 6.7 ps (run 016).
- The ECO route still lays signal wires beside the clk_core tree with
  the tree's spacing rule off, and the ECO's tree arrives 10 to 15 ps
  later than the frozen block's (013_eco_closure.rst, section 3). The
  margin round recovered the setup that this cost at the ports, but a
  route that keeps the tree's spacing has not been tried.
- The ECO flow's first final report (eco_timing_final.rpt) reads the
  frozen database's static input delays and shows +3.4 ps of hold at FF
  where the sign-off reads +6.7 ps (run 016). Its second report
  (eco_timing_budgets.rpt, eco/flow/eco_budgets.tcl) counts the port
  budgets from the database's own extracted tree, as the sign-off does,
  and reads +15.9 ps and +6.7 ps, equal to the sign-off's.
- The margin round's stop on a removed frozen cell (FLW-0971) has not
  been seen to fail. Its footprint stop (FLW-0972) failed on a bad
  repair (``make eco-margin-guard-fail``).
- The ECO route stops once with DRT-1231 on the same frozen pin
  (u_s2_cache/fill_key_q[26]/SI) before its second attempt routes
  clean, which costs about 18 minutes of each ECO build.
- The synthesized count (56,004 cells) and the routed count (59,396
  without taps and fill) lie above the planned 48,000 and below the
  96,000 ceiling.
- Timing through the macros, macro power and IR drop rest on the
  typical-only SRAM views and are estimates.
- The sign-off's equivalence check passes both databases but is not a
  full proof. Of the compare points, 14 of 27,276 in the frozen block
  and 17 of 27,336 in the ECO (the stage-2 fill parity and hit
  registers among them) rest on 20,000 random cycles.
- The sign-off's DRC judges 65 of the die's 325 windows, and its LVS
  traces metal to the cells' pins without a device deck.
- The starvation bound between streams is met exactly at its limit of
  10 cycles in the bench. Read-ahead case RA3 is not reached from the
  ports, and abort waits are not timed.
- Mutants survive in the sign-off's draw in two places: sweep-time PLRU
  updates whose result no lookup reads, and one walk-slot level bit
  that is overwritten before it is read.
