# beachcomber-ptw

beachcomber-ptw is the two-stage page-table walker of a hypervisor SoC's
system MMU. It translates 48-bit virtual addresses of 16 streams through
stage 1 and stage 2 of long-format tables with a 4 KB granule, with a
four-way, 128-set walk cache for each stage, a parking buffer that keeps
each stream's translations in order, and a fault log that reports
stage-1 faults to the guest and stage-2 faults to the hypervisor. It is
one flat hard block, `ptw_top`, in ASAP7 at 900 MHz, with 22 SRAM macros,
built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout of ptw_top](runs/010_routing.png)

The picture shows the routed block as the flow's final report draws it
(run 010; run 011 differs from it by 10 cells): the stage-1 and stage-2
cache columns across the middle, the parking macros in the east, the
syndrome log in the north-west corner and the walker in the south band.
runs/010_units.png colours the same cells by unit.

## Status

The frozen block **ptw_top passes its full sign-off** in run 011
(runs/011_closure.rst): `signoff run signoff/ptw_top.toml` passed every
check on the database that `make final` rebuilt from an empty build/
folder, and `signoff run signoff/ptw_top.toml --release` on the same
database gave SIGNOFF PASS with 30 checks passed and nothing pending.
The own checks (scan shift, SLVT share, clock skew at SS and FF,
floorplan) pass on the same database.
The outline is frozen at a die of 244.620 x 122.310 um and a core of
242.460 x 120.150 um. The RTL changed after the freeze for the drain
rate after back-pressure, the read-ahead review findings and the
parking rows' register names (doc/specification.rst, section 14).

The late change (stage-2 parity check and PARITY_ERRORS, eco/) is
built as an ECO on that database by `make eco-flow` (run 013,
runs/013_eco_closure.rst): 719 cells added beside the stage-2 macros,
beside the register bridge (the counter's read multiplexer) and at the
drivers and chain links they tap, no frozen cell moved, 2,683 nets
routed again with no router marker, and P4 at 257.3 ps against the
150 ps held for the change. **The ECO database ptw_top_eco passes its
full sign-off**: `make signoff SIGNOFF_FLAGS=--record` (run 014,
runs/014_release.rst) gave SIGNOFF PASS for ptw_top (29 checks) and
ptw_top_eco (30 checks, the [frozen] check among them: no pin, outline
or placement change), and the own checks of both databases pass. Run
013 mended the three misses of run 012 at their causes: data slew
(the read multiplexer had stood in the channel, 90 um from both its
source and its sinks), the gate-level parity cases (the bench's flip
injection searched for the macro model by its RTL name) and the chain
balance (the new flops now spread over all 8 chains).

Run 016 (runs/016_eco_margin.rst) added a margin round to the ECO flow
(eco/README.rst, section 4.2): on the routed ECO's extracted wires, six
cells went from RVT to LVT in place and 108 hold buffers were added,
and 233 nets were routed again with no router marker. The ECO
database's setup at SS rose from +1.8 to +15.9 ps and its hold at FF
from +1.3 to +6.7 ps in sign-off, with no endpoint left under 6 ps of
hold at FF or 10 ps of setup at SS, so that a top that times the block
flat keeps some hold margin. `make signoff SIGNOFF_FLAGS=--record` gave
SIGNOFF PASS for ptw_top (29 checks) and ptw_top_eco (30 checks; the
[frozen] check counts 827 cells added, none moved or removed, and the
6 flavour swaps as resized).

**Release 1.1** is the design, flow, views and sign-off record of
commit f8956c1: the frozen block of release 1.0 and the ECO database
with the margin round (run 016). `signoff run --release` passed for
ptw_top (30 checks) and for ptw_top_eco (31 checks)
on the databases that `make signoff` built from it, and the own checks
of both pass. The ECO database was rebuilt from the frozen routed
database by `make eco-flow` from the committed scripts; the frozen
database was not rebuilt, as its inputs had not changed since runs 011
and 015. Later commits add documents, the run records, a second final
timing report of the ECO flow (eco/flow/eco_budgets.tcl), content
digests of the ECO steps' inputs, two guard tests, and a fix of the
margin round's hand-mending loop, which run 016 did not reach. Run 017
(runs/017_eco_rebuild.rst) rebuilt the ECO database with those commits
from its synthesis by `make eco-flow`, and gave databases with the same
content digests as release 1.1's.

**Release 1.0** is the design, flow, views and sign-off record of
commit b4b07c1: `signoff run --release` passed for ptw_top (30
checks) and for ptw_top_eco (31 checks) on the databases that `make
signoff` built from it (run 014), and the own checks of both pass.
Later commits change documents and run records, and let the ECO's
picture script also draw the whole die (runs/013_eco_die.png); none
changes an input of the databases, the views or the sign-off. The
frozen database was rebuilt by `make final` from an empty build/
folder (run 011), and the ECO database by `make eco-flow` on it from
the committed scripts (run 013); the release run rebuilt neither, as
their inputs had not changed.

Run 015 (runs/015_clean_checkout.rst) repeated the sign-off from a
fresh clone of commit cebcdf2 with an empty build/ folder: one `make
signoff SIGNOFF_FLAGS=--record` rebuilt the frozen block and the ECO
to GDS in 3 h 31 min on 8 threads, and gave SIGNOFF PASS for ptw_top and
ptw_top_eco with the own checks passing; `signoff run --release` then
passed for both. The databases and figures equal those of runs 011, 013
and 014. The commits after cebcdf2 up to 2d35a44 change documents, run
records and the ECO's scan guard test (`make eco-guard-fail`), and no
input of a database, a view or the sign-off; run 016 then changed the
ECO flow, its database and its views (release 1.1). A clean-checkout
rebuild of release 1.1 has not been run: its frozen block is that of
run 015, and its ECO database was rebuilt on it by `make eco-flow`.

Run 011 closed the last two misses of run 010 with an ECO round on the
extracted wires of the repaired database (flow/scripts/route_eco.tcl),
a stage of its own after the post-route repair. The repair's clock pin
moves had loaded one leaf with 23 far AXI address registers (83.4 ps of
clock pin slew at TT) and left 4 input paths 1.7 ps short of hold at FF.
The round gave those registers a clock buffer of their own and repaired
hold on extracted parasitics: 10 cells, 22 nets routed again, no router
marker.

Known weaknesses, found by runs or by reasoning:

- The frozen block passes hold at FF by 1.3 ps, on the scan input of a
  register behind the ECO round's clock buffer, with 7 endpoints under
  6 ps. Flat timing in an SoC top may read a few picoseconds worse than
  the block alone. Its flow stays as frozen; the ECO database, which
  went through the margin round, passes by 6.7 ps (run 016).
- The ECO route still lays signal wires beside the clk_core tree with
  the tree's spacing rule off, and the ECO's tree arrives 10 to 15 ps
  later than the frozen block's (runs/013_eco_closure.rst, section 3);
  the margin round recovered the setup that this cost at the ports,
  but a route that keeps the tree's spacing is not tried yet.
- The ECO flow's first final report (eco_timing_final.rpt) reads the
  frozen database's static input delays and shows +3.4 ps of hold at
  FF where the sign-off reads +6.7 ps (run 016). Its second
  (eco_timing_budgets.rpt, eco/flow/eco_budgets.tcl) counts the port
  budgets from the database's own extracted tree, as the sign-off does,
  and reads +15.9 ps and +6.7 ps, equal to the sign-off's.
- The margin round's stop on a removed frozen cell (FLW-0971) has not
  been seen to fail; its footprint stop (FLW-0972) failed on a bad
  repair (`make eco-margin-guard-fail`).
- The ECO route stops once with DRT-1231 on the same frozen pin
  (u_s2_cache/fill_key_q[26]/SI) before its second attempt routes clean,
  which costs about 18 minutes of each ECO build.
- The synthesized count (56,004 cells) and the routed count (59,396
  without taps and fill) lie above the planned 48,000, below the
  96,000 ceiling.
- Timing through the macros, macro power and IR drop rest on the
  typical-only SRAM views and are estimates.
- The sign-off's equivalence check passes both databases but is not a
  full proof: 14 of 27,276 compare points of the frozen block and 17 of
  27,336 of the ECO (the stage-2 fill parity and hit registers among
  them) rest on 20,000 random cycles.
- The sign-off's DRC judges 65 of the die's 325 windows, and its LVS
  traces metal to the cells' pins without a device deck.
- The starvation bound between streams is met exactly at its limit of
  10 cycles in the bench; read-ahead case RA3 is not reached from the
  ports, and abort waits are not timed.
- Mutants that survive in the sign-off's draw: sweep-time PLRU updates
  whose result no lookup reads, and one walk-slot level bit that is
  overwritten before it is read.

## Targets and results

The table gives each target of the specification with the figure
measured and the run that gave it. Figures of run 011 come from its
full `signoff run` on the routed database with extracted parasitics,
or from the own checks where named. Timing through the macros, power
and IR drop rest on the typical-only macro views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 1,111 ps, 35 ps uncertainty, slack >= 0 | +15.9 ps; TT +151.5 ps, FF +217.6 ps | 011 |
| hold | >= 0 at SS, TT and FF | +20.1 / +7.2 / +1.3 ps | 011 |
| register clock | 4,000 ps, 100 ps uncertainty | met in both modes | 011 |
| shift mode | 10 ns, 2 ns port budgets | met (sign-off slack check) | 011 |
| clock pin slew | at most 60 ps at TT | 42.7 ps, 0 of 8,392 pins over | 011 |
| data slew | at most 0.32 ns | 0.287 ns at SS | 011 |
| port register skew | within 5% of the period or 30 ps of the mean | clk_core 41.4 ps at SS (bar 55.6), 0 of 732 registers over | 011 |
| clock insertion | reported | clk_core mean 410.1 ps at SS (353.5 to 498.9), 237.6 ps at FF (own check) | 011 |
| hold buffers | project target: half of run 008's 9,600 or fewer | 2,760 | 011 |
| bypass latency, stage-2 hit | at most 6 cycles | 6 (`bench_bypass_latency_cycles`) | 011 |
| hit throughput | 100 per 100 cycles | 100 (`bench_hit_throughput_pct`) | 011 |
| drain rate after back-pressure | at least 95 per 100 cycles | 99 (`bench_drain_rate_pct`) | 011 |
| outline | 2:1 east-west, frozen at RTL freeze | die 244.620 x 122.310 um (29,919 um2), core 242.460 x 120.150 um | 011 |
| starting utilization | 52% | 51.58% at global placement | 008 |
| SLVT share | at most 28% | 0% (LVT 35.5%, RVT 64.5%) | 011 |
| scan | 8 chains, full scan | 8 chains of 1,048 flops, SCAN PASS on the routed netlist | 011 |
| cells | about 48,000 placed (ceiling 96,000) | 56,004 synthesized; after routing 59,396 without taps and fill (70,099 in run 008), 50,353 without buffers and ties as sign-off counts | 011 |
| signal routing | M1 to M7 | M2 to M7, no global overflow, no router marker | 011 |
| static IR drop | 3% per rail at 1.5 mW per macro | VDD 2.04% (14.3 mV), VSS 1.96% (13.7 mV), estimate | 011 |
| DRC, LVS | sign-off checks | passed; DRC on 65 of 325 windows, LVS pins traced, no device deck | 011 |
| power, workload | reported | 109.1 mW (estimate) | 011 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 011 |
| coverage | 90% lines and branches from RTL freeze | 99.8% lines, 99.0% branches | 011 |

The ECO database (ptw_top_eco) holds the same limits. Its figures, from
its full `signoff run` (run 016, on the database with the margin round)
and the own checks, are given below where they differ from the frozen
block's. Run 014 signed off run 013's database, before the margin round,
with +1.8 ps of setup at SS and +1.3 ps of hold at FF.

| Target | Specification | Measured, ECO | Run |
|---|---|---|---|
| core clock, setup at SS | 1,111 ps, 35 ps uncertainty, slack >= 0 | +15.9 ps; TT +147.1 ps, FF +214.5 ps | 016 |
| hold | >= 0 at SS, TT and FF | +18.8 / +17.5 / +6.7 ps | 016 |
| data slew | at most 0.32 ns | 0.308 ns at SS | 016 |
| clock pin slew | at most 60 ps at TT | 42.7 ps | 016 |
| port register skew | within 5% of the period or 30 ps of the mean | clk_core 42.9 ps at SS (bar 55.6) | 016 |
| clock insertion | reported | clk_core mean 425.6 ps at SS (364.5 to 514.0), 245.3 ps at FF (own check) | 016 |
| parity goals | `bench_parity_errors_counted` at least 1, `bench_parity_hit_latency_cycles` at most 6 | 1 and 6, on RTL and both netlists | 016 |
| bypass latency, hit throughput, drain rate | 6 cycles, 100, 95 | 6, 100, 99 | 016 |
| frozen layout | pins, pin order, outline and placement kept | 0 changes; 827 cells added (719 of the change, 108 hold buffers), none moved or removed, 6 changed threshold flavour in place, 2,837 nets routed again | 016 |
| P4 slack kept for the change | 150 ps at SS | 257.3 ps (flow report) | 016 |
| gate-level simulation | bench on both netlists | 24 of 24 items pass, the parity cases among them | 016 |
| scan | 8 chains, full scan | 7 chains of 1,050 flops and one of 1,051, SCAN PASS, chain balance passes | 016 |
| cells | ceiling 96,000 | 56,956 synthesized, 51,258 without buffers and ties | 016 |
| static IR drop, power | 3% per rail | 2.04% worst rail; 109.2 mW (estimates) | 016 |
| mutants, coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 19 of 20; 99.8% lines, 99.1% branches | 016 |
| own checks | scan shift, SLVT share, clock skew, floorplan | SCAN PASS, VT PASS (0% SLVT), CLOCK SKEW PASS, floorplan checks pass | 016 |

## Build

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing: bench, coverage and mutants (`signoff run --only lock,design,bench,coverage,mutants`), the ECO's bench (`signoff run signoff/ptw_top_eco.toml --only lock,design,bench`), the four-state reset check, each own check on its bad inputs, the flow through global placement, `signoff run --early` on the placed database, and the floorplan, threshold share and scan checks |
| `make place` | synthesis, floorplan and global placement (flow/) |
| `make final` | the flow to the routed database and GDS, with the post-route repair and ECO round |
| `make eco-flow` | the late change: the patched RTL synthesized and spliced into the frozen routed database, routed and written to GDS (build/eco/flow) |
| `make signoff` | both databases to GDS, the own checks on each (`make final-checks`, `make eco-checks`), the hand-off views, and a full `signoff run` of signoff/ptw_top.toml and signoff/ptw_top_eco.toml |
| `make handoff` | GDS, netlist, SPEF, LEF abstract, one Liberty view per corner (each in a session of its own), both SDC files and the pin order of each database in build/handoff; `make views` copies the committed ones to views/ |
| `make pictures` | the routing, congestion and unit pictures of the routed block |
| `make model` | the Murphi models of the parking rules (outside CI, needs the `rumur` package) |

Flow stages run again only when the content of their inputs changes.
The test command of continuous integration is `make ci`.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; `signoff help` describes it), OpenROAD-flow-scripts
with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog 13, Python 3, KLayout's Python
module in `$PYTHON_EXE`, GNU `patch` for the ECO's sources and
ImageMagick's `convert` for the pictures.
`make model` also needs Rumur (Debian package `rumur`).

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | the specification: pipeline, memories, floorplan, clocking, budgets |
| doc/interface.rst | ports, formats, registers and behaviour at the ports |
| doc/design_review.rst | review findings of the plan and the test or run that covers each |
| doc/verification.rst | the test plan of the bench |
| doc/integration.rst | integration notes for the SoC: views, clocks, budgets, pins, supply, and the frozen and ECO views |
| eco/README.rst | the late change: patches, splice points, the ECO flow and its bench |
| views/ | the committed LEF, Liberty and pin order files of both databases, generated by `make views` |
| runs/ | the table of runs, a record of each run that decided something, and the release runs (runs/014_release.rst for release 1.0, runs/016_eco_margin.rst for release 1.1) |
