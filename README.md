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

![Die of the ECO database ptw_top_eco of run 019](runs/019_eco_die.png)

The second picture is the ECO database's die, drawn from its GDS, with
the 718 cells of the late change outlined in red: the parity checks in
the stage-2 channel, the counter's register read multiplexer beside the
register bridge in the west, and buffers at the frozen drivers that the
change taps.

## 1 Status

- Release 1.2 (commit 21686ae): both databases are built on the mended
  RTL and signed off. The frozen block ptw_top of run 019 (views in
  views/ptw_top) and the parity ECO ptw_top_eco laid out on it (views
  in views/ptw_top_eco) each gave SIGNOFF PASS in `signoff run
  --record` and then in `signoff run --release` (30 and 31
  checks). The own checks pass, except the project's own target for
  the ECO's clock insertion (section 3).
- Three faults of release 1.1's RTL are mended in both databases: a
  translation mixed from two contexts across a CONTEXT_COMMIT and
  stage-2 walks of one page one cycle apart not merged (bench tests
  commit_race and merge_window), and PARITY_ERRORS not counting the
  failing lookups of walks (ECO bench test parity_walk).
- Release 1.1 (commit f8956c1) carries the three faults.
- No script of an ECO or metal change became unneeded with the new
  layout: the frozen flow's repair, ECO and margin rounds
  (flow/scripts/route_repair.tcl, route_eco.tcl, route_margin.tcl) and
  every script of eco/flow ran in run 019.
- Figures: run 019, recorded in runs/019_context_merge_parity.rst; all
  runs in runs/.

## 2 Targets and results

The table gives the specification's targets against each database's
sign-off in run 019. IR drop and timing through the macros rest on
typical-only SRAM views and are estimates.

| Target                              | Limit        | ptw_top            | ptw_top_eco        |
| ----------------------------------- | ------------ | ------------------ | ------------------ |
| core clock 900 MHz, setup at SS     | slack >= 0   | +17.5 ps           | +17.1 ps           |
| hold at FF                          | slack >= 0   | +10.2 ps           | +10.6 ps           |
| register clock, scan shift          | 250, 100 MHz | met                | met                |
| bypass latency, stage-2 hit         | <= 6 cycles  | 6                  | 6                  |
| hit throughput per 100 cycles       | 100          | 100                | 100                |
| drain rate (`bench_drain_rate_pct`) | >= 95        | 99                 | 99                 |
| parity errors, hit latency          | >= 1, <= 6   | n/a                | 2, 6               |
| outline, die                        | 2:1, frozen  | 244.62 x 122.31 um | same               |
| starting utilization                | 52%          | 52.70%             | same base          |
| SLVT share                          | <= 28%       | 0%                 | 0%                 |
| scan chains                         | 8            | 8                  | 8                  |
| signal routing                      | M1 to M7     | M2 to M7           | M2 to M7           |
| static IR drop                      | 3% per rail  | 2.04%              | 2.04%              |
| cells, synthesized                  | about 48,000 | 57,586             | 58,081             |

Starting utilization includes the spare cells; the ECO keeps the frozen
block's placement and adds 723 cells.

## 3 Known weaknesses

- The ECO's clk_core insertion over the frozen block's register clock
  pins is 3.5 ps later on average at SS than the frozen block's, against
  the project's own target of 3 ps (FF: 1.7 ps); signoff/pending
  carries the row eco_clock_insertion with the figures and what is
  known of the cause. Sign-off's clock and timing checks pass.
- Hold at FF passes by 10.2 ps in the frozen block and by 10.6 ps in
  the ECO database; flat timing in a top may read a few picoseconds
  worse (doc/integration.rst, section 2.5).
- The frozen flow's repair rounds and the ECO's margin round take the
  clock tree's spacing rule off while they route; the ECO route keeps it
  from M4 up. The ECO route can stop once with DRT-1231 (it did on
  release 1.1's base, not in run 019).
- Mutants survive the sign-off's draw at the same sites in both
  databases (four in the frozen block's, three in the ECO's), reasoned
  equivalent; the proof of that is undecided. Equivalence rests partly on random
  cycles, DRC judges 65 of 325 windows, and LVS has no device deck.
- The cell count lies above the planned 48,000.
- The first detailed route of the frozen block takes over 2 h at 12
  threads on this machine's 2.0 GHz cores (29,647 markers after its
  first iteration, mostly M2 end-of-line keep-out); the cause was not
  studied.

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
