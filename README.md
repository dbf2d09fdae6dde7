# beachcomber-ptw

beachcomber-ptw is the two-stage page-table walker of a hypervisor SoC's
system MMU. It translates 48-bit virtual addresses of 16 streams through
stage 1 and stage 2 of long-format tables with a 4 KB granule, with a
four-way, 128-set walk cache for each stage, a parking buffer that keeps
each stream's translations in order, and a fault log that reports
stage-1 faults to the guest and stage-2 faults to the hypervisor. It is
one flat hard block, `ptw_top`, in ASAP7 at 900 MHz, with 22 SRAM macros,
built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout of ptw_top](runs/007_routing.png)

The picture shows the routed block of run 007 as the flow's final
report draws it: the stage-1 and stage-2 cache columns across the
middle, the parking macros in the east, the syndrome log in the
north-west corner and the walker in the south band. runs/007_units.png
colours the same cells by unit.

## Status

The design is **not signed off**. The RTL is frozen at commit 853d5be
(doc/specification.rst, section 14), and the outline is frozen at a die
of 244.620 x 122.310 um and a core of 242.460 x 120.150 um. Run 007
took the frozen RTL to a routed GDS, and a full `signoff run` on it in
the func and shift modes at SS, TT and FF passed 23 checks and failed
six. Every failed item stands in signoff/pending with its figure:

- setup at SS misses by 28.5 ps on 4 of 17,975 endpoints;
- data slew reaches 0.382 ns at SS against 0.32 ns on 75 walker pins;
- clock pin slew reaches 128.8 ps at TT against 60 ps, and 5 clk_core
  port registers lie up to 62.1 ps from the mean against 55.6 ps;
- the router left 12 M4 spacing markers, one at each joint of the
  stacked cache ways;
- the sign-off's RTL comparison finds no partner for the parking rows'
  row_state registers, which synthesis renames, while the netlist
  equivalence check and the gate-level bench pass;
- record had no row in runs/signoff.csv before that run.

The committed floorplan spaces the cache ways 2.16 um apart to remove
the 12 router markers. That floorplan has been placed, clock-tree
synthesized and globally routed (setup met there), but not yet routed
in detail, so the figures below are those of run 007.

Known weaknesses, found by runs or by reasoning:

- The placed count (69,296 cells after routing, 9,587 of them hold
  buffers) is well above the planned 48,000; the synthesized count is
  55,541 at the smallest accepted slot count.
- Clock gate branches arrive 60 to 80 ps away from the register leaves,
  which drives most hold buffers and the setup, clock slew and port
  skew misses (runs 006 and 007).
- No timing repair runs after detailed routing yet. A script for one was
  tried on run 007 and did not route incrementally (run 007).
- Parked results of one stream leave at about one every four cycles, so
  after two or more cycles of east back-pressure a stream that hits
  every cycle drains at that rate until its traffic has a gap.
- Mutants that survive in the sign-off's draw: sweep-time PLRU updates
  whose result no lookup reads, and one walk-slot level bit that is
  overwritten before it is read.
- The bench never invalidates while a walk slot waits for a grant
  (doc/verification.rst, section 6).

## Targets and results

The table gives each target of the specification with the figure
measured and the run that gave it. Sign-off figures come from the full
`signoff run` of run 007 on the routed database, with extracted
parasitics. Timing through the macros and macro power rest on their
typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 1,111 ps, 35 ps uncertainty, slack >= 0 | -28.5 ps (4 endpoints, TNS -40.2 ps); TT +152.6 ps, FF +224.1 ps | 007 |
| hold | >= 0 at SS, TT and FF | +27.4 / +16.6 / +8.0 ps | 007 |
| register clock | 4,000 ps, 100 ps uncertainty | met in both modes | 007 |
| shift mode | 10 ns, 2 ns port budgets | setup +260.2 ps at SS, hold met | 007 |
| port register skew | within 5% of the period or 30 ps of the mean | clk_core 62.1 ps at SS (bar 55.6), 5 of 716 registers | 007 |
| clock insertion | reported | clk_core mean 385.8 ps at SS, 223.0 ps at FF (own check) | 007 |
| bypass latency, stage-2 hit | at most 6 cycles | 6 (`bench_bypass_latency_cycles`) | 007 |
| hit throughput | 100 per 100 cycles | 100 (`bench_hit_throughput_pct`) | 007 |
| outline | 2:1 east-west, frozen at RTL freeze | die 244.620 x 122.310 um, core 242.460 x 120.150 um | 007 |
| starting utilization | 52% | 51.54% at global placement; 56.0% after routing | 006, 007 |
| SLVT share | at most 28% | 0% (LVT and RVT only) | 007 |
| scan | 8 chains, full scan | 8 chains of 1,035 and 1,036 flops, SCAN PASS on the routed netlist | 007 |
| cells | about 48,000 placed (ceiling 96,000) | 55,541 synthesized, 69,296 after routing | 007 |
| signal routing | M1 to M7 | M2 to M7, no global overflow; 12 M4 spacing markers | 007 |
| static IR drop | 3% per rail at 1.5 mW per macro | 2.10% (14.7 mV), estimate | 007 |
| DRC, LVS | sign-off decks | DRC 0 judged markers on 65 of 325 windows; LVS pass | 007 |
| power, workload | reported | 110.2 mW, 98.8 mW of it macros (estimate) | 007 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 007 |
| coverage | 90% lines and branches from RTL freeze | 98.7% lines, 96.1% branches | 007 |

## Build

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing: bench, coverage and mutants (`signoff run --only lock,design,bench,coverage,mutants`), the four-state reset check, each own check on its bad inputs, the flow through global placement, `signoff run --early` on the placed database, and the floorplan, threshold share and scan checks |
| `make place` | synthesis, floorplan and global placement (flow/) |
| `make final` | the flow to the routed database and GDS |
| `make signoff` | the flow to GDS, the own checks on the routed database (`make final-checks`) and a full `signoff run signoff/ptw_top.toml` |
| `make handoff` | GDS, netlist, SPEF, LEF abstract, one Liberty view per corner and both SDC files in build/handoff |
| `make pictures` | the routing, congestion and unit pictures of the routed block |
| `make model` | the Murphi models of the parking rules (outside CI, needs the `rumur` package) |

Flow stages run again only when the content of their inputs changes.
The test command of continuous integration is `make ci`.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; `signoff help` describes it), OpenROAD-flow-scripts
with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog 13, Python 3, KLayout's Python
module in `$PYTHON_EXE` and ImageMagick's `convert` for the pictures.
`make model` also needs Rumur (Debian package `rumur`).

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | the specification: pipeline, memories, floorplan, clocking, budgets |
| doc/interface.rst | ports, formats, registers and behaviour at the ports |
| doc/design_review.rst | review findings of the plan and the test or run that covers each |
| doc/verification.rst | the test plan of the bench |
| runs/ | the table of runs and a record of each run that decided something |
