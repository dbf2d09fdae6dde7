.. ============================================================================
.. 007_first_route.rst: first routed GDS and full sign-off run
.. ============================================================================

==============================================
Run 007: first routed GDS and full sign-off
==============================================

1 What was run
==============

``make final`` on the frozen RTL (commit 853d5be) with the flow of commit
3add702, on eight threads, from synthesis to GDS, followed by a full
``signoff run`` in both modes at SS, TT and FF on the routed database and
its GDS, and the project's own checks on the same database. The run's
results were kept in a work folder of their own, and the sign-off read
them through a copy of signoff/ptw_top.toml whose [files] named that
folder. No timing ECO ran after routing. The stage times are given
below.

===========================  ==========
Stage                        Time
===========================  ==========
synthesis to placement       about 12 min
clock tree and repair        5.5 min
global route and repair      9.7 min
detailed route               138 min
fill and final report        2.7 min
sign-off, all checks         23 min (-j 4)
===========================  ==========

Detailed routing reached 12 markers in its 4th iteration and held them to
its 64th, at one to two minutes an iteration, so over an hour of its 138
minutes changed nothing.

2 Layout
========

The routed block is shown below as the flow's final report draws it,
and then coloured by unit.

.. image:: 007_routing.png

.. image:: 007_units.png

Global routing found no overflow. Its congestion report and the
congestion picture of the final report follow. The crosses mark the 12
router faults at the joints of the cache ways.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              575643        231930           40.29%             0 /  0 /  0
   M3              763845        313584           41.05%             0 /  0 /  0
   M4              593237        146693           24.73%             0 /  0 /  0
   M5              646731         92591           14.32%             0 /  0 /  0
   M6              485596        130365           26.85%             0 /  0 /  0
   M7              487722          5043            1.03%             0 /  0 /  0
   Total          3552774        920206           25.90%             0 /  0 /  0

.. image:: 007_congestion.png

3 Sign-off result
=================

The verdict was SIGNOFF FAIL, with 23 checks passed, six failed (rtl,
routing, slack, clocks, electrical and record) and five not applicable.
record failed only because runs/signoff.csv had no row yet. The failed
items and their figures are listed in signoff/pending. The main figures
are given in the following table.

==================================  ======================================
Figure                              Run 007
==================================  ======================================
setup WNS, func, SS                 -28.5 ps (4 of 17,975 endpoints)
setup WNS, func, TT / FF            +152.6 ps / +224.1 ps
setup WNS, shift, SS                +260.2 ps
hold WNS, SS / TT / FF              +27.4 ps / +16.6 ps / +8.0 ps
placed cells                        69,296
cell area                           8,552.6 um2
utilization after routing           56.0%
wire length                         534,574 um
router markers                      12 (M4 spacing)
DRC (kit deck)                      0 judged; 32,771 markers in 18 rules
                                    that stock blocks break too
LVS                                 pass
static IR drop                      2.10% (14.7 mV), limit 3%
power on the workload               110.2 mW, of which 98.8 mW macros
                                    (estimate)
clock arrival at port registers     clk_core 361 ps at SS, 209 ps at FF
==================================  ======================================

The DRC deck ran on 65 of the die's 325 windows, as the sign-off draws
them. Timing through the macros and their power rest on their
typical-only views and are estimates. Power is for the activity of the
workload run without cell delays.

The worst setup path starts at a walk slot's state register behind its
clock gate and ends at the walker's descriptor register on the register
leaves. The launch clock arrives 66 ps after the capture clock, and a
hold buffer sits on the path:

.. code-block:: text

     0.0274    0.0019    0.4149 ^ u_walker/g_slot[4].u_slot/state[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0151    0.0386    1.4042 v u_walker/hold16112/Y (BUFx2_ASAP7_75t_R)
     0.0269    0.0014    1.4331 v u_walker/descriptor_page[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     0.0177    0.0003    1.4596 ^ u_walker/descriptor_page[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                       -0.0285   slack (VIOLATED)

The other failures were:

* Data slew up to 0.382 ns at SS against the SDC's 0.32 ns (75 pins, all
  in the walker).
* Clock pin slew 128.8 ps at TT against 60 ps (147 of 8,295 pins).
* clk_core port registers up to 62.1 ps from the mean at SS against
  55.6 ps (5 of 716).
* 12 M4 spacing markers at the joints of the stacked cache ways.
* rtl: the parking rows' row_state registers, an unpacked array, are
  named by synthesis as one 48-bit word per stream, so 849 RTL registers
  find no partner and the next states that read them differ. equiv
  proves the final netlist equal to the synthesized one, and gatesim
  passes all 88 runs on both netlists.

4 Own checks
============

On the same database, ``checks/scan_shift.sh`` gave SCAN PASS through
all 8 chains, ``checks/vt_share.tcl`` 0% SLVT, and the floorplan check
passed all seven checks with 56.0% utilization after routing. The clock
check gave the figures below (SPEF of the final report) and failed at
both corners, as the sign-off did.

==========  ======  ===============================  ===========  =========================
Clock       Corner  Insertion mean, min, max (ps)    Skew (ps)    Worst port register (ps)
==========  ======  ===============================  ===========  =========================
clk_core    SS      385.8, 310.0, 480.9              170.9        64.8 off the mean (55.6)
clk_reg     SS      146.1, 141.0, 157.1              16.1         11.0 off the mean (200)
clk_core    FF      223.0, 178.0, 299.9              121.9        60.2 off the mean (55.6)
clk_reg     FF      83.5, 79.0, 91.8                 12.8         8.3 off the mean (200)
==========  ======  ===============================  ===========  =========================

The 22 macro clock pins arrive from 413 to 510 ps at SS, after the
registers' mean.

5 Diagnosis and next fixes
==========================

The router's 12 faults are one per joint of the stacked cache ways, so
the ways are now 2.16 um apart (commit 3333445). A second run with that
floorplan reached global routing with no overflow, but its detailed
routing was stopped by the kernel's out-of-memory killer while another
routing ran beside it (each takes 22 to 24 GB), so the fix is not yet
confirmed.

Setup, clock slew and port skew share one cause: clock gates and their
branches arrive 60 to 80 ps away from the register leaves, and the
tree has no slew target. A setup margin at the repair after global
routing and a slew and fanout target for the tree are the next changes.
A post-route repair script (incremental global and detailed routing of
the touched nets) was tried on this database. Its repair met setup
(+7.5 ps) with 7 resized cells, but its detailed routing took every
net as new (981,694 markers halfway through the first pass) and was
stopped, so it is not part of the flow.

The rtl item needs the row_state array to keep its RTL register names
through synthesis, which is an RTL or synthesis-script change after
freeze with this report as its reason.

6 Not run
=========

Filler cells were placed before the final report, but no metal fill was
inserted: the ASAP7 platform of the flow has no density fill rules, so
its fill step copies the routed database. The DRC deck judged a sample
of 65 windows, not the whole die. Timing was not repaired after
detailed routing.
