.. ============================================================================
.. 014_release.rst: release 1.0 sign-off of both databases
.. ============================================================================

============================================
Run 014: release 1.0 of ptw_top and its ECO
============================================

1 What ran
==========

On commit a43d40e, with build/ holding the frozen database that
``make final`` had rebuilt from an empty folder (run 011) and the ECO
database of run 013, the following ran on this machine with 8 threads:

1. ``make signoff SIGNOFF_FLAGS=--record``. Every flow stage was up to
   date, so make rebuilt nothing. It ran the own checks of both
   databases (``make final-checks``, ``make eco-checks``), the hand-off
   views of both (``make handoff``), and ``signoff run
   signoff/ptw_top.toml --record`` and ``signoff run
   signoff/ptw_top_eco.toml --record`` one after the other. The record
   went to runs/signoff.csv and was committed as b4b07c1.
2. ``signoff run signoff/ptw_top.toml --release`` and ``signoff run
   signoff/ptw_top_eco.toml --release``, each with an --out folder of
   its own, on commit b4b07c1.

2 Results
=========

=====================================  ====================================  ====================================
Run                                    ptw_top                               ptw_top_eco
=====================================  ====================================  ====================================
``signoff run --record`` (make         SIGNOFF PASS: 29 passed; frozen,      SIGNOFF PASS: 30 passed; antenna,
signoff)                               antenna, levels, faults and record    levels, faults and record not
                                       not applicable                        applicable
``signoff run --release``              SIGNOFF PASS: 30 passed (record       SIGNOFF PASS: 31 passed (record
                                       18 of 18); frozen, antenna, levels    20 of 20); antenna, levels and
                                       and faults not applicable             faults not applicable
setup at SS, TT, FF                    +15.9, +151.5, +217.6 ps              +1.8, +146.6, +214.3 ps
hold at SS, TT, FF                     +20.1, +7.2, +1.3 ps                  +18.1, +7.2, +1.3 ps
clock pin slew at TT, port skew at SS  42.7 ps, 41.4 ps                      42.7 ps, 43.4 ps
data slew at SS                        0.287 ns                              0.308 ns
static IR drop, worst rail             2.04% (estimate)                      2.04% (estimate)
power on the workload                  109.1 mW (estimate)                   109.2 mW (estimate)
mutants (all, control)                 28 of 30, 18 of 20                    28 of 30, 19 of 20
coverage (lines, branches)             99.8%, 99.0%                          99.8%, 99.1%
equivalence                            passed; 14 of 27,276 compare points   passed; 17 of 27,336 compare points
                                       rest on 20,000 random cycles          rest on 20,000 random cycles
                                       (sign-off note: not a full proof)     (sign-off note: not a full proof)
=====================================  ====================================  ====================================

The figures are those of the --record runs; the --release runs read
the same databases and gave the same verdicts. The mutants that
survive are those listed in the README: PLRU updates at sweep time
whose result no lookup reads, and one walk-slot level bit that is
overwritten before it is read.

3 Own checks
============

==================================  ==========================================  ==========================================
Check                               ptw_top                                     ptw_top_eco
==================================  ==========================================  ==========================================
scan shift (checks/scan_shift.sh)   SCAN PASS, 8 chains of 1,048 flops          SCAN PASS, 7 chains of 1,050, one of 1,051
SLVT share (checks/vt_share.tcl)    VT PASS, 0%                                 VT PASS, 0%
clock skew at SS and FF             PASS; clk_core mean 410.1 ps at SS,         PASS; clk_core mean 425.6 ps at SS,
(checks/clock_skew.tcl)             237.6 ps at FF; port registers 43.4 and     245.3 ps at FF; port registers 47.5 and
                                    26.9 ps off the mean (bar 55.6)             29.9 ps off the mean (bar 55.6)
floorplan (checks/floorplan_check   every item passes                           every item passes, chain balance among
.py --final)                                                                    them
==================================  ==========================================  ==========================================

4 What stays open
=================

The release passes every bar of the specification. The weaknesses
that the runs and reasoning found stand in the README: setup at SS
passes the ECO database by 1.8 ps in sign-off (runs/013_eco_closure.rst,
section 3), hold at FF passes both by 1.3 ps, figures through the
macros rest on their typical-only views and are estimates, and the
sign-off's DRC judges 65 of the die's 325 windows.
