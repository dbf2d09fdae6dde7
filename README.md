# beachcomber-ptw

beachcomber-ptw is the two-stage page-table walker of a hypervisor SoC's
system MMU. It translates 48-bit virtual addresses of 16 streams through
stage 1 and stage 2 of long-format tables with a 4 KB granule, with a
four-way, 128-set walk cache for each stage, a parking buffer that keeps
each stream's translations in order, and a fault log that reports
stage-1 faults to the guest and stage-2 faults to the hypervisor. It is
one flat hard block, `ptw_top`, in ASAP7 at 900 MHz, with 22 SRAM macros,
built with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout of ptw_top](runs/008_routing.png)

The picture shows the routed block of run 008 as the flow's final
report draws it: the stage-1 and stage-2 cache columns across the
middle, the parking macros in the east, the syndrome log in the
north-west corner and the walker in the south band. runs/008_units.png
colours the same cells by unit.

## Status

The design is **not signed off**. The outline is frozen at a die of
244.620 x 122.310 um and a core of 242.460 x 120.150 um. The RTL
changed after the freeze for the drain rate after back-pressure, the
read-ahead review findings and the parking rows' register names
(doc/specification.rst, section 14); the bench passes 16 of 16 on it,
with drain_rate_pct 99, hit_throughput_pct 100 and bypass latency 6.

Run 008's full `signoff run`, on the frozen RTL, missed:

- setup at SS misses by 14.7 ps on 5 of 17,975 endpoints, and hold at
  FF by 2.4 ps on two endpoints from axi_arready;
- data slew reaches 0.383 ns at SS against 0.32 ns on 19 walker pins,
  and three scan_in ports meet their first flop with no buffer;
- clock pin slew reaches 230.7 ps at TT against 60 ps, and 4 clk_core
  port registers lie up to 77.3 ps from the mean against 55.6 ps (the
  own clock check agrees);
- the sign-off's RTL comparison finds no partner for the parking rows'
  row_state registers, which synthesis renamed.

Run 010 (runs/010_closure.rst) took the final RTL with the designed
clock tree of run 009 through detailed routing with no router marker:
2,627 hold buffers ahead of routing against about 9,600 in run 008, and
on extracted wires setup -11.3 ps at SS (3 endpoints) and hold +2.8 ps
at FF before the post-route repair. After three fixes to its
incremental detailed route (DRT-1231, DRT-0222 twice), the repair routed
with no marker and, on its own extracted report, gave setup +16.4 ps at
SS with no slew violation and hold -2.4 ps at FF on 5 input-port
endpoints. A full `signoff run` of the run 010 database passed 24 checks and
ended SIGNOFF FAIL on hold at FF (-2.1 ps, 5 input endpoints) and clock
pin slew at TT (83.4 ps, 23 pins), both in signoff/pending, and on run
008 rows that no longer fail, now removed. Setup, data slew, port skew,
the RTL comparison, DRC and LVS passed (runs/010_closure.rst).

Run 007, on the flow before the cache ways were spaced apart, had the
same kinds of misses and 12 router markers, which the spacing removed.

Known weaknesses, found by runs or by reasoning:

- The placed count (70,099 cells after routing, about 9,600 of them hold
  buffers) is well above the planned 48,000; the synthesized count is
  55,541 at the smallest accepted slot count.
- Clock gate branches arrive 60 to 80 ps away from the register leaves,
  and the tree has no slew target. That drives most hold buffers and
  the setup, clock slew and port skew misses (runs 006 to 008).
- Hold at FF misses by up to 2.4 ps on 5 input-port endpoints after the
  post-route repair (run 010, flow report); no ECO round follows it yet.
- The late change (stage-2 parity, eco/) has its RTL and bench patches
  and passes its bench, but no physical ECO flow on the routed database,
  no ECO sign-off and no hand-off views of it.
- The starvation bound between streams is met exactly at its limit of
  10 cycles in the bench; read-ahead case RA3 is not reached from the
  ports, and abort waits are not timed.
- Mutants that survive in the sign-off's draw: sweep-time PLRU updates
  whose result no lookup reads, and one walk-slot level bit that is
  overwritten before it is read.

## Targets and results

The table gives each target of the specification with the figure
measured and the run that gave it. Sign-off figures come from the full
`signoff run` of run 008 on the routed database, with extracted
parasitics. Timing through the macros and macro power rest on their
typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 1,111 ps, 35 ps uncertainty, slack >= 0 | -14.7 ps (5 endpoints, TNS -31.9 ps); TT +161.1 ps, FF +225.3 ps | 008 |
| hold | >= 0 at SS, TT and FF | +4.2 / +4.9 / -2.4 ps (2 endpoints at FF) | 008 |
| register clock | 4,000 ps, 100 ps uncertainty | met in both modes | 008 |
| shift mode | 10 ns, 2 ns port budgets | setup +251.6 ps at SS; hold as in func | 008 |
| port register skew | within 5% of the period or 30 ps of the mean | clk_core 77.3 ps at SS (bar 55.6), 4 of 716 registers | 008 |
| clock insertion | reported | clk_core mean 389.2 ps at SS, 227.3 ps at FF (own check) | 008 |
| bypass latency, stage-2 hit | at most 6 cycles | 6 (`bench_bypass_latency_cycles`) | 008 |
| hit throughput | 100 per 100 cycles | 100 (`bench_hit_throughput_pct`) | 008 |
| outline | 2:1 east-west, frozen at RTL freeze | die 244.620 x 122.310 um, core 242.460 x 120.150 um | 008 |
| starting utilization | 52% | 51.58% at global placement; 56.2% after routing | 008 |
| SLVT share | at most 28% | 0% (LVT and RVT only) | 008 |
| scan | 8 chains, full scan | 8 chains of 1,035 and 1,036 flops, SCAN PASS on the routed netlist | 008 |
| cells | about 48,000 placed (ceiling 96,000) | 55,541 synthesized, 70,099 after routing | 008 |
| signal routing | M1 to M7 | M2 to M7, no global overflow, no router marker | 008 |
| static IR drop | 3% per rail at 1.5 mW per macro | 2.04% (14.3 mV), estimate | 008 |
| DRC, LVS | sign-off checks | DRC 0 judged markers on 65 of 325 windows; LVS pass (pins traced, no device deck) | 008 |
| power, workload | reported | 110.3 mW, 98.8 mW of it macros (estimate) | 008 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 008 |
| coverage | 90% lines and branches from RTL freeze | 98.7% lines, 96.1% branches | 008 |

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
