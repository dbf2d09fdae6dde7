# beachcomber-ptw

beachcomber-ptw is the two-stage page-table walker of a hypervisor SoC's
system MMU. It translates 48-bit virtual addresses of 16 streams through
stage 1 and stage 2 of long-format tables with a 4 KB granule, with a
four-way, 128-set walk cache for each stage, a parking buffer that keeps
each stream's translations in order, and a fault log that reports
stage-1 faults to the guest and stage-2 faults to the hypervisor. It is
one flat hard block, `ptw_top`, in ASAP7 at 900 MHz, with 22 SRAM macros,
built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placement of ptw_top, cells coloured by unit](runs/004_placement.png)

The picture shows the design after global placement (run 004): the
stage-1 and stage-2 cache columns across the middle, the parking macros
in the east, the syndrome log in the north-west corner, the walker in
the south band (orange), the ingress and contexts in the west and the
parking logic in the east (purple).

## Status

The design is **not signed off**. The full-size RTL (WALK_SLOTS 8) passes
all eleven bench runs and the sign-off's mutant check, and the flow has
taken it through global placement on the designed floorplan, where
setup timing at SS is met with ideal clocks. A trial clock tree
has been built (run 005), but routing, GDS and a full `signoff run` have
not been run on this RTL, so
every layout, timing and deck check of the sign-off is still open, and
RTL freeze has not been declared. signoff/pending is not written yet,
because no full run has listed the misses.

Known weaknesses, found by runs or by reasoning:

- The synthesized count (56,367 cells) is 17% above the planned 48,000
  placed cells, at the smallest accepted slot count (run 002).
- A trial clock tree on this RTL (run 005) met setup (+0.1 ps at SS)
  and hold (+12.4 ps at FF) with placement parasitics, but hold repair
  added 10,362 buffers and took the count to 67,185 cells. It has not
  been routed.
- Parked results of one stream leave at about one every four cycles, so
  after two or more cycles of east back-pressure a stream that hits
  every cycle drains at that rate until its traffic has a gap.
- Mutants that survive in the CI draw: sweep-time PLRU updates whose
  result no lookup reads, one walk-slot level bit that is overwritten
  before it is read, and a dispatch round-robin mask bit (the order
  between streams is free).

## Targets and results

The table gives each target of the specification with the figure
measured so far and the run that gave it. Figures from global placement
use ideal clocks and placement parasitics; none is a sign-off figure.
Timing through the macros rests on their typical-only Liberty with a
10% derate and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 1,111 ps, 35 ps uncertainty, WNS >= 0 | +5.1 ps, TNS 0 (global placement) | 004 |
| stage-2 read stage P4 | 150 ps kept for the parity check | +252.5 ps | 004 |
| hold at FF | >= 0 | +12.4 ps after the trial tree and hold repair | 005 |
| register clock | 4,000 ps, 100 ps uncertainty | no failing path at global placement | 004 |
| port register skew | within 5% of the period or 30 ps of the mean | clk_core 34.6 ps off the mean at SS (bar 55.6), trial tree | 005 |
| bypass latency, stage-2 hit | at most 6 cycles | 6 (`bench_bypass_latency_cycles`) | CI on 813a11e |
| hit throughput | 100 per 100 cycles | 100 (`bench_hit_throughput_pct`) | CI on 813a11e |
| outline | 2:1 east-west | core 243.000 x 120.420 um, die 245.160 x 122.580 um | 004 |
| starting utilization | 52% | 51.51% at global placement | 004 |
| SLVT share | at most 28% | 0% (LVT and RVT only) | 004 |
| scan | 8 chains, full scan | 8 chains of 1,035 and 1,036 flops, one lockup latch | 004 |
| cells | about 48,000 placed (ceiling 96,000) | 56,367 synthesized | 004 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | bench on c4e1118 with the terminate-tag test |
| coverage | 90% lines and branches (from RTL freeze) | 98.5% lines, 95.9% branches | bench on 9feb294 |
| signal routing | M1 to M7 | M2 to M7 set; not routed | |
| static IR drop | 3% per rail at 1.5 mW per macro | not measured | |
| DRC, LVS, antennas | sign-off decks | not run | |

## Build

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing: bench and mutants (`signoff run --only lock,design,bench,mutants`), the four-state reset check, the flow through global placement, `signoff run --early` on the placed database and the floorplan and scan check |
| `make place` | synthesis, floorplan and global placement (flow/) |
| `make model` | the Murphi models of the parking rules (outside CI, needs the `rumur` package) |
| `make signoff` | the flow to GDS and a full `signoff run signoff/ptw_top.toml` |

The test command of continuous integration is `make ci`.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; `signoff help` describes it), OpenROAD-flow-scripts
with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog 13 and Python 3. `make model`
also needs Rumur (Debian package `rumur`).

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | the specification: pipeline, memories, floorplan, clocking, budgets |
| doc/interface.rst | ports, formats, registers and behaviour at the ports |
| doc/design_review.rst | review findings of the plan and the test or run that covers each |
| doc/verification.rst | the test plan of the bench |
| runs/ | the table of runs and a record of each run that decided something |
