# beachcomber-ptw

beachcomber-ptw is the two-stage page-table walker of a hypervisor SoC's
system MMU. It translates the 48-bit virtual addresses of 16 streams
through stage-1 and stage-2 long-format tables with a 4 KB granule. Each
stage has a four-way, 128-set walk cache, a parking buffer keeps each
stream's translations in order, and a fault log sends stage-1 faults to
the guest and stage-2 faults to the hypervisor. `ptw_top` is one flat
ASAP7 hard block at 900 MHz with 22 SRAM macros, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Die of the ptw_top_eco database of release 1.1](runs/016_eco_margin_die.png)

The picture is the whole die of the released ECO database ptw_top_eco
(run 016), drawn from its GDS with west on the left. The macro columns
are dark, and the margin round's 108 hold buffers are outlined in red.

## 1 Status

- Signed off: release 1.1, commit f8956c1. `signoff run --release` gave
  SIGNOFF PASS for ptw_top and ptw_top_eco, and the own checks pass.
  views/ holds its views. Its RTL carries the three faults below.
- Mended in the RTL and the ECO patch, not yet laid out: a translation
  mixed from two contexts across a CONTEXT_COMMIT, stage-2 walks of one
  page one cycle apart not merged, and PARITY_ERRORS not counting the
  failing lookups of walks. Each has a bench test that fails on the
  RTL before (commit_race, merge_window, parity_walk), and the bench,
  the ECO bench and CI pass. The rebuild of both databases on the
  mended RTL (run 019) did not get past the first detailed route, so
  no database of this RTL is signed off.
- Open as well: release 1.2 (spare cells, shift mode as one clock,
  margins in the frozen block, the ECO route with the tree's spacing
  rule) is not cut. Its build, run 018, failed the grid and IR drop
  checks on the spare cells' supply pins (fixed in c2b6edb, not yet
  rebuilt to sign-off), the ECO's slew on two shift pins and its clock
  insertion target at SS. signoff/pending lists them.
- Figures: commit f8956c1, run 011 (ptw_top) and run 016 (ptw_top_eco);
  runs 018 and 019 in runs/.

## 2 Targets and results

The table gives the specification's targets against each database's
sign-off. IR drop and timing through the macros rest on typical-only
SRAM views and are estimates.

| Target                              | Limit        | ptw_top            | ptw_top_eco | Run       |
| ----------------------------------- | ------------ | ------------------ | ----------- | --------- |
| core clock 900 MHz, setup at SS     | slack >= 0   | +15.9 ps           | +15.9 ps    | 011 / 016 |
| hold at FF                          | slack >= 0   | +1.3 ps            | +6.7 ps     | 011 / 016 |
| register clock, scan shift          | 250, 100 MHz | met                | met         | 011 / 016 |
| bypass latency, stage-2 hit         | <= 6 cycles  | 6                  | 6           | 011 / 016 |
| hit throughput per 100 cycles       | 100          | 100                | 100         | 011 / 016 |
| drain rate (`bench_drain_rate_pct`) | >= 95        | 99                 | 99          | 011 / 016 |
| parity errors, hit latency          | >= 1, <= 6   | n/a                | 1, 6        | 016       |
| outline, die                        | 2:1, frozen  | 244.62 x 122.31 um | same        | 011 / 016 |
| starting utilization                | 52%          | 51.58%             | same        | 008       |
| SLVT share                          | <= 28%       | 0%                 | 0%          | 011 / 016 |
| scan chains                         | 8            | 8                  | 8           | 011 / 016 |
| signal routing                      | M1 to M7     | M2 to M7           | M2 to M7    | 011 / 016 |
| static IR drop                      | 3% per rail  | 2.04%              | 2.04%       | 011 / 016 |
| cells, synthesized                  | about 48,000 | 56,004             | 56,956      | 011 / 016 |

The drain rate became a goal of both sign-off configurations after
release 1.1, so its figures are the bench's in runs 011 and 016.

## 3 Known weaknesses

- The released databases carry the three faults of section 1, among
  them a wrong physical address after a context commit.
- Hold at FF passes by only 1.3 ps in the frozen block of release 1.1
  (+10.1 ps in run 018).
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
