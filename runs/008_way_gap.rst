.. ============================================================================
.. 008_way_gap.rst: cache ways apart, routed clean, full sign-off
.. ============================================================================

==================================================
Run 008: cache ways apart, routed and signed off
==================================================

1 What was run
==============

The flow of commit 3333445, which stands the cache ways 2.16 um apart
and stops detailed routing after 30 iterations, on the frozen RTL, from
synthesis to GDS, followed by a full ``signoff run`` in both modes at
SS, TT and FF with ``--record``, and the project's own checks. The run's
results were kept in a work folder of their own, and the sign-off read
them through a copy of signoff/ptw_top.toml whose [files] named that
folder. The first detailed routing of this run was stopped by the
kernel's out-of-memory killer while the routing of run 007 went on
beside it (22 to 24 GB each); it was started again alone from the same
global route. The stage times are given below.

===========================  ==========
Stage                        Time
===========================  ==========
synthesis                    1.4 min
placement                    3.5 min
clock tree and repair        4.2 min
global route and repair      11.8 min
detailed route               74 min, done after iteration 6
final report                 2.5 min
sign-off, all checks         about 14 min (-j 8)
===========================  ==========

2 Result
========

Detailed routing ended with no marker after its 6th iteration, against
12 that run 007 could not clear, so the gap between the ways removed
them. The table compares the two runs.

==================================  ======================  ======================
Figure                              Run 007                 Run 008
==================================  ======================  ======================
global placement setup WNS, SS      +18.8 ps                +9.6 ps
hold buffers at the tree            9,587                   7,582 (+2,034 at
                                                            global route)
global route overflow               0                       0
router markers                      12                      0
setup WNS, func, SS                 -28.5 ps (4 endpoints)  -14.7 ps (5 endpoints)
setup TNS, func, SS                 -40.2 ps                -31.9 ps
hold WNS, SS / TT / FF              +27.4 / +16.6 / +8.0    +4.2 / +4.9 / -2.4 ps
data slew over 0.32 ns, SS          75 pins, 0.382 ns       19 pins, 0.383 ns
clock pin slew, TT                  128.8 ps, 147 pins      230.7 ps, 346 pins
port register skew, SS              62.1 ps, 5 registers    77.3 ps, 4 registers
placed cells                        69,296                  70,099
cell area                           8,552.6 um2             8,605.6 um2
utilization after routing           56.0%                   56.2%
wire length                         534,574 um              552,381 um
static IR drop                      2.10%                   2.04% (14.3 mV)
power on the workload (estimate)    110.2 mW                110.3 mW
DRC judged markers                  0                       0
==================================  ======================  ======================

The verdict was SIGNOFF FAIL with 23 checks passed. routing failed only
because signoff/pending still listed the 12 markers of run 007; that row
is gone. Hold at FF (-2.4 ps on two endpoints from axi_arready) and a
missing buffer behind three scan_in ports are new. The other failures
are those of run 007 with the figures above, and the RTL comparison is
unchanged. The pending list now gives the figures of this run.

The worst setup path is again a walk slot's state register, clocked
behind its gate, into the walker's descriptor register on the register
leaves:

.. code-block:: text

     0.0195    0.0280    0.3236 ^ u_walker/g_slot[2].u_slot/u_walk_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
     0.0250    0.0013    0.4560 ^ u_walker/g_slot[2].u_slot/state[3]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0208    0.0005    1.4314 v u_walker/descriptor_page[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     0.0193    0.0006    1.4710 ^ u_walker/descriptor_page[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                       -0.0147   slack (VIOLATED)

The routed block, its congestion and its units are shown below.

.. image:: 008_routing.png

.. image:: 008_congestion.png

.. image:: 008_units.png

3 Own checks
============

On the routed database ``checks/scan_shift.sh`` gave SCAN PASS through
all 8 chains, ``checks/vt_share.tcl`` 0% SLVT, and the floorplan check
passed with 56.2% utilization after routing. The clock check failed at
SS and passed at FF, as listed below.

==========  ======  ===============================  ===========  =========================
Clock       Corner  Insertion mean, min, max (ps)    Skew (ps)    Worst port register (ps)
==========  ======  ===============================  ===========  =========================
clk_core    SS      389.2, 305.8, 473.0              167.2        81.2 off the mean (55.6)
clk_reg     SS      145.5, 138.9, 154.3              15.5         8.8 off the mean (200)
clk_core    FF      227.3, 176.6, 282.5              105.9        51.5 off the mean (55.6)
clk_reg     FF      83.8, 77.9, 92.9                 15.0         9.1 off the mean (200)
==========  ======  ===============================  ===========  =========================

4 Next fixes
============

The tree needs a slew and capacitance target and gated branches balanced
against the register leaves; those cause the setup, clock slew, port
skew and most of the hold buffering. Setup and hold need a repair after
detailed routing that reroutes only the touched nets. The scan input
buffers need to be traced through the repair steps.

5 Not run
=========

No metal fill was inserted (the platform has no fill rules), the DRC
deck judged 65 of the die's 325 windows, and no timing was repaired
after detailed routing.
