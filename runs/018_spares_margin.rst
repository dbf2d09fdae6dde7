.. ============================================================================
.. 018_spares_margin.rst: spare cells, shift timing and margin round
.. ============================================================================

===============================================================
Run 018: spare cells, shift timing, margin round and ECO route
===============================================================

1 What ran
==========

Commit 1de4e1a added spare cell islands to the placement step
(beachcomber-ptw specification, section 15), timed scan shift as the
tester's one clock with the repair stages repairing hold in shift
(beachcomber-ptw integration notes, section 2.1), and added a margin
round to the frozen flow (flow stage 5_2_margin). ``make final`` then
rebuilt ptw_top from synthesis in an empty build folder with 8 threads
(23:59 to 02:49 UTC, of which 62 minutes were the first detailed
route and 18 minutes a wait for the route lock). ``make handoff``,
``make views``, ``make final-checks`` and ``signoff run
signoff/ptw_top.toml --record`` followed. Commit 104197b changed the
ECO route (section 5), and ``make eco-flow`` then rebuilt the parity
ECO on this database.

The frozen sign-off gave SIGNOFF FAIL with 27 checks passed and two
failed, grid and ir::

   FAIL  grid         6 of 7 items passed, 32 s
           fail pins: 1728 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_35_tie_3/VDD, spare_35_tie_3/VSS, ...
   ERROR ir           0 of 1 items passed, 444 s
           error run: the current of spare_35_tie_3, spare_35_tie_2, spare_35_tie_1 and 861 more cannot be counted, since their supply pins are on no supply net

The 864 spare gates, delay cells and tie cells are set dont_touch when
they are made, and global_connect passes over a held cell, so no later
stage tied their supply pins. The spare flops, which are not held, were
tied by the later stages. Commit c2b6edb ties the supply pins in the
spare step before the cells are held. A global placement with that
change, from this run's floorplan, left none of the 1,880 spare supply
pins open, against all 1,880 in this run. The block has not been routed
again with it, so this database is not signed off and release 1.2 has
not been cut. The rest of the sign-off passed, DRC (65 of 325 windows)
included.

2 Shift mode
============

The lockup step of chain 0 runs from u_reg_bridge/hold_address[2]
(clk_reg) through the latch scan_lockup_0 to the first clk_core flop
of the chain. Its slack in shift, as the repair stages report it on
this database's extracted wires (route_margin_after.rpt), is given in
the following table in ps. The sign-off's worst shift paths lie
elsewhere, at +231.4 ps of setup at SS and +10.1 ps of hold at FF.

==================  ==========  ==========  ==========  ==========
Segment             Setup, SS   Setup, FF   Hold, SS    Hold, FF
==================  ==========  ==========  ==========  ==========
into the latch      4,835.2     4,865.1     44.7        18.4
out of the latch    4,942.4     4,927.0     4,833.2     4,897.9
==================  ==========  ==========  ==========  ==========

No endpoint needed hold repair in shift alone after the tree, after
routing or in the margin round (0 endpoints in each shift report). On
the release 1.1 rebuild's tree, the same step without the latch would
miss hold by 148.4 ps at FF, and with the latch on the capture flop's
clock by 146.4 ps (placement parasitics). The shift exceptions that
remain, by pin, hide hold misses of 139.3 ps (request synchronizer's
first stage) and 142.6 ps (access copies) at FF, which the reasons in
the SDC cover.

3 Spare cells
=============

The spare step's report (3_3_spare_cells.rpt) and the spare check on the
final database::

   Spare cells: 940 cells (504 gates, 216 delay cells, 76 flops, 144 tie cells), 1.7% of 54814 placed cells
   Spare cells: area 94.4 um2, utilization 51.90% before, 52.22% after
   Spare cells: farthest placed cell 24.5 um from an island, at (215.0 75.5) um
   Farthest of 58907 placed cells from an island centre: 25.5 um (clkbuf_macro_u_fault_u_log_hi_u_macro_clk at (29.1 120.8) um), limit 30 um
   SPARE PASS: every island complete, its gates tied, open and held, its flops on the chains, every cell within 30.0 um

The chains hold 1,057 and 1,058 flops, against 1,048 in release 1.1,
and the shift simulation passed on the final database. The spare list
(views/ptw_top/ptw_top_spares.txt) holds the 940 cells with each flop's
chain and place. The picture (018_ptw_top_units.png) colours each cell
by its unit and draws the spare islands in black.

4 Margin round
==============

The margin round ran on the ECO round's extracted wires
(route_margin.rpt)::

   Route margin, before: functional setup SS 19.6 ps (0 endpoints under 15 ps), hold FF 5.8 ps (14 endpoints under 10 ps)
   Route margin, after the hold repair (placement estimates of the new nets): functional setup SS 19.6 ps (0 endpoints under 15 ps), hold FF 10.1 ps (0 endpoints under 10 ps)
   Route margin: 0 hold endpoints under the aim in shift mode only
   Route margin: 0 clock pins moved, 14 cells added, 0 resized, 0 of threshold flavour only, 0 removed, 0 hold endpoints mended by hand, 28 nets routed again, 0 more nets ripped up after DRT-1231 in 1 attempts, 0 router markers

The sign-off then read +10.1 ps of hold at FF and +19.6 ps of setup at
SS, so no endpoint lies under 6 ps of hold or 10 ps of setup.

5 Results of ptw_top
====================

The figures of release 1.1 (run 011, signed off again in run 016) and
of this run's sign-off are given in the following table. Clock
insertion is the own clock check's spread of clk_core over the
registers, late, on the flow's extraction. Power and the macro paths
rest on typical-only SRAM views and are estimates.

=====================================  ==================  ==================
Figure                                 Release 1.1         Run 018
=====================================  ==================  ==================
setup at SS                            +15.9 ps            +19.6 ps
hold at FF (TT, SS)                    +1.3 ps             +10.1 ps (+19.5,
                                                           +29.7)
hold endpoints under 6 ps at FF        7                   0
setup endpoints under 10 ps at SS      0                   0
shift, setup at SS and hold at FF      not timed across    +231.4, +10.1 ps
                                       the two trees
clk_core insertion at SS, mean         --                  406.0 ps (347.6 to
(minimum to maximum)                                       516.7)
clk_core insertion at FF, mean         --                  232.7 ps (201.2 to
(minimum to maximum)                                       315.0)
clk_core spread, SS and FF             145.5, 107.0 ps     169.2, 113.7 ps
clk_core port register skew, SS        41.4 ps             39.8 ps
clock pin slew at TT                   42.7 ps             48.4 ps
cells after routing (macros aside)     59,396              59,847, 940 spares
hold buffers                           2,760               2,276
utilization after routing              --                  53.80%
power at TT, workload (estimate)       109.1 mW            109.2 mW
static IR drop (estimate)              2.04%               not measured (ir
                                                           check error)
=====================================  ==================  ==================

The worst paths in sign-off::

   setup, func, SS: u_ingress/p1_word[48]$_DFF_P_ to u_s1_cache/plru[110][1]$_SDFFCE_PN0P_, +19.6 ps
   hold, func, FF:  req_data[34] to u_ingress/p1_word[34]$_DFF_P_/D, +10.1 ps
   hold, shift, FF: the same path, +10.1 ps

The clk_core spread at SS grew by 23.7 ps. The own clock check's
maximum is a gated branch, and the spare flops join the ungated
branch of the port net, so the tree builder's balance of gated against
free branches moved. The port register skew, which the specification
bounds, fell.

6 The parity ECO on this base
=============================

Commit 104197b routes each ruled tree net of the ECO with a copy of its
rule that keeps the double spacing from M4 up and the default spacing
on M1 to M3, and keeps every net that reaches a clock pin out of the
DRT-1231 retry (eco/README.rst, section 4.3). ``make eco-flow`` rebuilt
the ECO on this run's frozen database (02:49 to 03:37 UTC). The route
needed one attempt this time (25.4 min, 26.5 GB), and eco_route.rpt
gives::

   Router markers by iteration: 3182 704 596 71 0
   Tree nets (by their pins): 1217, 117 with a rule, routed with copies of 56 rules
   Tree nets routed here: 11
   Other tree nets whose wires the router changed: 21
   New wires closer to a tree net than its rule's spacing, M4 and up: 0

The margin round then read +15.3 ps of setup at SS and +8.4 ps of hold
at FF, and added hold buffers to +10.1 ps with no endpoint left in
shift. ``make clock-insertion`` compares the ECO's clk_core insertion
with the frozen block's over the frozen block's 8,380 register clock
pins, late, on the flow's extraction, as given in the following table
in ps. The ECO's 26 new sinks (its flops and lockup latches) are
counted apart, at 453.2 ps mean at SS and 257.4 ps at FF.

==========  ==========  ==========  ==========
Figure      Frozen      ECO         Difference
==========  ==========  ==========  ==========
SS, mean    406.0       409.9       +3.9
SS, min     347.6       351.2       +3.6
SS, max     516.7       521.6       +4.9
FF, mean    232.7       234.7       +2.0
FF, min     201.2       202.8       +1.6
FF, max     315.0       317.8       +2.8
==========  ==========  ==========  ==========

The project's 3 ps target holds at FF and is missed at SS by up to
1.9 ps, against 10 to 15 ps in run 013. The trial on release 1.1's
detailed route, with the new route alone, stayed within 1.6 ps. The
rest may come from the 21 tree nets that the router still rewired near
the change, from the leaves, which carry no rule, or from the margin
round, which routes through route_repair.tcl with the rules taken off.
These have not been separated. signoff/pending lists the miss.

The ECO's sign-off (``signoff run --record``) passed frozen (0 frozen
cells moved or removed) and every timing check: setup +15.2 ps at SS
(u_ingress/p1_word[48] to u_s1_cache/plru[110][1], the frozen block's
worst path), hold +10.1 ps at FF (u_lookup/p5_ipa[1] to
u_ingress/p1_word[31]), shift setup +229.5 ps and hold +10.1 ps. It
failed grid and ir on the spare cells, as the frozen block did, and
electrical::

   FAIL  electrical   11 of 13 items passed, 150 s
           fail slew/func/SS: 2 pins over; worst u_parity_errors_count[13]$_SDFFE_PN0P_/SI 0.3482 ns (at most 0.32), scan_lockup_1_eco2/Q 0.3405 ns (at most 0.32)

The splice's lockup latch drives a long shift net to the counter, and
no step of the ECO flow repairs slew on it. Release 1.1's ECO passed
this check. The own checks of the ECO database passed: scan shift,
SLVT share, clock skew, spare check (chains of 1,059 and 1,060 flops)
and the floorplan check. The ECO's picture is 018_eco_die.png, with the
change's 726 cells in red.

7 What failed or went unchecked
===============================

- grid and ir of the frozen sign-off fail (section 1); the fix is
  committed and not yet rebuilt, so the IR drop of the spare-cell base
  is not measured.
- The histogram behind the spare mix comes from release 1.1's netlist
  after detailed routing, before its repair rounds after routing.
- The lockup step's figures are the flow's, on its extraction; the
  sign-off reports only the worst paths of each mode.
- The ECO's clk_core insertion misses the 3 ps target at SS by up to
  1.9 ps, and its data slew fails on 2 shift pins (section 6).
- No ``signoff run --release`` ran, and no clean-checkout ``make
  signoff`` of this state. A ``make eco-checks`` started after commit
  c2b6edb began to rebuild the frozen block from placement, since the
  spare step had changed, and was stopped; the ECO's own checks and
  views were then run on the built databases directly.
