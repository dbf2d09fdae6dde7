# beachcomber-ptw

beachcomber-ptw is the two-stage page-table walker of a hypervisor SoC's
system MMU. It translates the 48-bit virtual addresses of 16 streams
through stage-1 and stage-2 long-format tables with a 4 KB granule. Each
stage has a four-way, 128-set walk cache, a parking buffer keeps each
stream's translations in order, and a fault log sends stage-1 faults to
the guest and stage-2 faults to the hypervisor. `ptw_top` is one flat
ASAP7 hard block at 900 MHz with 22 SRAM macros, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Die of the frozen block ptw_top of run 019](runs/019_ptw_top_units.png)

The picture is the whole die of the frozen block of run 019, drawn
from its database: each standard cell is coloured by its unit, the 22
SRAM macros are dark, and the 35 spare cell islands are black.

## 1 Status

- Signed off: the frozen block ptw_top of run 019, on the mended RTL
  (commit b2d7606 and its views in views/ptw_top). `signoff run
  --record` and then `signoff run --release` gave SIGNOFF PASS (30
  checks), and its own checks pass. Three faults
  of release 1.1's RTL are mended in it: a translation mixed from two
  contexts across a CONTEXT_COMMIT, and stage-2 walks of one page one
  cycle apart not merged (bench tests commit_race and merge_window).
- Not yet laid out on it: the parity ECO ptw_top_eco with the mended
  patch, in which PARITY_ERRORS counts the failing lookups of walks as
  well as requests (ECO bench test parity_walk). views/ptw_top_eco
  still holds release 1.1's ECO views, built on run 011's frozen block
  with the old RTL and patch: they do not match views/ptw_top.
- Release 1.1 (commit f8956c1) is the last release of both databases;
  its RTL carries the three faults. Release 1.2 (spare cells, shift
  mode as one clock, margins, mended RTL) waits for the ECO database.
  signoff/pending lists the ECO's misses of run 018.
- Figures: run 019 (ptw_top), run 016 (ptw_top_eco of release 1.1); all
  runs in runs/.

## 2 Targets and results

The table gives the specification's targets against each database's
sign-off. IR drop and timing through the macros rest on typical-only
SRAM views and are estimates.

| Target                              | Limit        | ptw_top            | ptw_top_eco (release 1.1) | Run       |
| ----------------------------------- | ------------ | ------------------ | ------------------------- | --------- |
| core clock 900 MHz, setup at SS     | slack >= 0   | +17.5 ps           | +15.9 ps                  | 019 / 016 |
| hold at FF                          | slack >= 0   | +10.2 ps           | +6.7 ps                   | 019 / 016 |
| register clock, scan shift          | 250, 100 MHz | met                | met                       | 019 / 016 |
| bypass latency, stage-2 hit         | <= 6 cycles  | 6                  | 6                         | 019 / 016 |
| hit throughput per 100 cycles       | 100          | 100                | 100                       | 019 / 016 |
| drain rate (`bench_drain_rate_pct`) | >= 95        | 99                 | 99                        | 019 / 016 |
| parity errors, hit latency          | >= 1, <= 6   | n/a                | 1, 6                      | 016       |
| outline, die                        | 2:1, frozen  | 244.62 x 122.31 um | same                      | 019 / 016 |
| starting utilization                | 52%          | 52.70%             | 51.58%                    | 019 / 008 |
| SLVT share                          | <= 28%       | 0%                 | 0%                        | 019 / 016 |
| scan chains                         | 8            | 8                  | 8                         | 019 / 016 |
| signal routing                      | M1 to M7     | M2 to M7           | M2 to M7                  | 019 / 016 |
| static IR drop                      | 3% per rail  | 2.04%              | 2.04%                     | 019 / 016 |
| cells, synthesized                  | about 48,000 | 57,586             | 56,956                    | 019 / 016 |

The drain rate became a goal of both sign-off configurations after
release 1.1, so the ECO's figure is the bench's in run 016. The
ptw_top_eco column is release 1.1's ECO database, which carries the
old RTL and patch. Starting utilization includes the spare cells.

## 3 Known weaknesses

- Release 1.1's databases carry the three faults of section 1, among
  them a wrong physical address after a context commit, and no ECO
  database of the mended patch is signed off yet.
- Hold at FF passes by 10.2 ps in the frozen block of run 019, and
  by only 6.7 ps in release 1.1's ECO database.
- The ECO route of release 1.1 lays wires beside the clk_core tree with
  its spacing rule off. The route now keeps the rule from M4 up, but the
  frozen flow's own repair rounds still take it off while they route,
  and the ECO route can stop once with DRT-1231 (it did on release 1.1's
  base, not in run 018).
- Equivalence rests partly on random cycles, DRC judges 65 of 325
  windows, and LVS has no device deck.
- The cell count lies above the planned 48,000.

runs/history.rst holds the releases, the full results and the full list
of weaknesses.

## 4 Build and test

Continuous integration runs `bash .ci/run`, which installs the Debian
packages that it uses and then runs `make ci`.

| Command         | What it does |
| --------------- | ------------ |
| `make ci`       | bench, coverage, mutants, ECO bench, reset and own checks, the flow to global placement with `signoff run --early` and the floorplan, SLVT and scan checks |
| `make place`    | synthesis, floorplan and global placement |
| `make final`    | the frozen block to its routed database and GDS |
| `make eco-flow` | the parity ECO on the frozen routed database, to GDS |
| `make signoff`  | both databases to GDS, their own checks, the views and a full `signoff run` of each |
| `make handoff`  | GDS, netlist, SPEF, LEF, Liberty, SDC and pin order in build/handoff |
| `make views`    | copies the LEF, Liberty, pin order and spare list to views/ |
| `make model`    | the Murphi models of the parking rules (outside CI) |

A flow stage runs again only when the content of its inputs changes.

## 5 Tools

The machine's image provides the `signoff` command (see `signoff help`),
OpenROAD-flow-scripts with ASAP7 in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13 and KLayout's Python module
in `$PYTHON_EXE`. `.ci/run` installs make, GNU patch, GNU time, Python 3,
g++ and the shell tools from Debian. `make pictures` needs ImageMagick's
`convert`, and `make model` needs the Debian package `rumur`.

## 6 Documents

doc/ holds the specification, the interface, the design review, the
verification plan and the integration notes. eco/README.rst describes
the ECO, views/ holds the committed views, and runs/ holds the run table
and a record of each run that decided something.
