.. ============================================================================
.. integration.rst: views, clocks, pins and supply of the hard block
.. ============================================================================

=======================================
beachcomber-ptw integration notes
=======================================

ptw_top is the two-stage page-table walker of the system MMU, delivered
as one flat hard block of 244.620 x 122.310 um in ASAP7. Each of the
four translation clusters places one copy, with the TLB to its west, the
transaction release to its east, the interconnect to its south and the
register host to its north. The block runs its core at 900 MHz and its
register port at 250 MHz, uses M1 to M7 for signals and M8 and M9 for its
supply, and contains 22 SRAM macros.

The views in views/ptw_top were written from the frozen routed
database of run 019, which is built on the mended RTL (beachcomber-ptw
specification, section 14), carries the spare cell islands for
metal-only changes (section 15), times scan shift as one clock (section
2.1) and has the margins of section 2.5. The views in views/ptw_top_eco
were written from the ECO database of run 019, which is that frozen
database with the late change of section 7 spliced in. Both databases
pass their full sign-off (run 019, release 1.2). Figures in this
document name the run that made them.

1 Views
=======

1.1 Files
---------

``make handoff`` writes the views of the frozen database into
build/handoff/ptw_top and those of the ECO database into
build/handoff/ptw_top_eco (``make handoff-ptw_top`` and ``make
handoff-ptw_top_eco`` build one set). ``make views`` copies the
committed views of each set into views/NAME. The files of one set are
listed below, with NAME as ptw_top or ptw_top_eco.

=====================  =========  =========================================================
File                   Committed  Content
=====================  =========  =========================================================
NAME.gds               no         layout of the routed block, top cell ptw_top
NAME.lef               yes        abstract: outline, pins and blockages
NAME_slow.lib          yes        timing view at SS, 0.63 V, 100 C (library ptw_top_slow)
NAME_fast.lib          yes        timing view at FF, 0.77 V, 0 C (library ptw_top_fast)
NAME_pins.txt          yes        pin order: pin, edge, order, layer, location
NAME_spares.txt        yes        spare cells: name, master, island, location, chain and place
                                  (from the release that adds them)
NAME.v                 no         gate-level netlist without fill, taps and decaps
NAME.spef              no         parasitics, for both corners (section 1.2)
NAME_func.sdc          no         functional mode constraints of the block
NAME_shift.sdc         no         scan shift mode constraints of the block
=====================  =========  =========================================================

Every view names the cell ptw_top, so the ECO's views replace the frozen
ones in a top without a change of name. signoff/ptw_top.toml holds the
committed views equal to those that ``make handoff`` has just built.

1.2 What each view rests on
---------------------------

The SRAM macros (fakeram7_128x64 and fakeregfile_128x64) have an
abstract and a typical timing view only. Every port of the block is
registered, so no arc of the timing views passes through a macro, but
the block's internal timing, power and IR drop rest on the typical view
and are estimates. The basis of each view is given in the following
table.

=============  ===========================================================================
View           Rests on
=============  ===========================================================================
GDS            the routed database. The SRAM cells in it are empty, and the SoC merges
               the layouts of its own memories in their place.
LEF            write_abstract_lef with occupied layers bloated, so M1 to M9 are blocked
               over the whole outline. It carries no antenna figures, so the top
               protects its nets into the block's inputs itself.
Liberty        write_timing_model, in one session a corner, on the SPEF below, from the
               functional SDC without set_driving_cell. test_mode and scan_en are left
               free, so the views carry the scan arcs as well. The arcs hold no OCV
               derate and no clock uncertainty, which the top applies.
SPEF           OpenRCX with the kit's extraction rules. The kit has one set of rules,
               with no minimum or maximum RC, so one file serves SS and FF.
SDC            the block's own sign-off constraints. They source the sign-off command's
               sdc.tcl, which places port delays at the mean clock arrival of the port
               registers, so they serve as the record of the budgets in section 2.
=============  ===========================================================================

2 Clocks and timing
===================

2.1 Clocks
----------

The block has two clocks, asynchronous to each other, and only its
register bridge crosses between them. The clocks and their insertion
delays in the timing views (the views' minimum and maximum clock tree
paths, run 019, as flow/handoff/arc_table.py prints them) are given
below.

=========  ===========  ======================  ====================  ====================
Clock      Period (ps)  Uncertainty (ps)        Insertion, SS (ps)    Insertion, FF (ps)
=========  ===========  ======================  ====================  ====================
clk_core   1,111        35 setup, 8 hold        303.0 to 485.6        175.2 to 285.2
clk_reg    4,000        100 setup, 8 hold       74.6 to 126.4         47.1 to 75.2
=========  ===========  ======================  ====================  ====================

In scan shift both clock pins take the tester's one 100 MHz clock, in
phase, with 100 ps of setup and 8 ps of hold uncertainty. The block is
timed there as one clock with two trees, so every path between clk_reg
and clk_core is checked for setup and hold across the difference of
their insertion delays. This covers the step of chain 0 from the clk_reg
flops through its lockup latch into the clk_core flops (section 2.4). The
shift constraints keep the names clk_core and clk_reg for the two pins,
and each port budget of section 2.2 counts from the registers of the
tree that serves the port.

Two groups of paths of the register bridge carry no value that shift
uses. Each keeps its functional bound of 1,111 ps and has no hold check
in shift. They are given in the following table.

====================  =============================  =========================  ==========================================
Group                 Endpoints (D pins)             Startpoints (clk_reg)      Reason
====================  =============================  =========================  ==========================================
Request synchronizer  u_request_sync first stage     cross_request              on no chain, and read only by the second
                                                                                stage, which loads its scan input in shift
Access copies         access_write, access_address,  hold_write, hold_address,  scan flops, which load SI and never
                      access_wdata (clk_core)        hold_wdata                 sample D while scan_en is high
====================  =============================  =========================  ==========================================

The paths from clk_core into clk_reg (the busy and acknowledge
synchronizers and the read data) are timed as they are. The top must
bring both pins in phase from one source in shift, since any skew
between them adds to or takes from the hold of these paths.

2.2 Port budgets
----------------

The port budgets of the functional mode are given below. An input
budget is the time that the neighbour may take from its clock edge to
the pin, and an output budget is the time that it may take from the pin
to its register, setup included. Both count from the mean clock arrival
at the block's port registers, which was 400.0 ps at SS and 229.5 ps at
FF for clk_core and 116.0 ps and 66.2 ps for clk_reg in the sign-off of
run 019 (with a BUFx2 driver on each clock pin and 5% OCV), through a
reference register near that mean. Every minimum is 0 ps.

====================  ======================================  ======  ========  ==========  ===========
Group                 Ports                                   Edge    Clock     Input (ps)  Output (ps)
====================  ======================================  ======  ========  ==========  ===========
Request               req_valid, req_data, req_ready,         west    clk_core  450         450
                      req_stream_ready
Translation           rsp_ready, rsp_valid, rsp_data          east    clk_core  500         500
AXI4 read master      axi_*                                   south   clk_core  610         610
Register port         reg_*                                   north   clk_reg   2,000       2,000
Interrupts            irq_guest, irq_hyp                      north   clk_core              500
Scan                  scan_in[0]                              north   clk_reg   500
Scan                  scan_in[7:1], scan_out                  north   clk_core  500         500
====================  ======================================  ======  ========  ==========  ===========

In scan shift every functional and scan port has 2,000 ps each way.

2.3 Port arcs of the timing views
---------------------------------

The arcs of the timing views count from the block's clock pins, so they
hold the insertion delay of section 2.1. A top that clocks each
neighbour's port registers at the mean arrival of the block's port
registers sees the budgets of section 2.2. The worst arc of each group
is given in the following table, in ps, with outputs at a load of 10 fF
(run 019, printed by flow/handoff/arc_table.py from the committed
views).

============================  ========  =========  =========  =========  ==================  ==================
Group                         Clock     Setup, SS  Hold, SS   Hold, FF   Clock to output,    Clock to output,
                                                                         SS, latest          FF, earliest
============================  ========  =========  =========  =========  ==================  ==================
req_valid, req_data           clk_core  119.1      288.8      175.8
req_ready, req_stream_ready   clk_core                                   642.9               306.2
rsp_ready                     clk_core  67.3       286.5      168.7
rsp_valid, rsp_data           clk_core                                   606.6               277.5
axi inputs                    clk_core  12.2       258.8      164.5
axi outputs                   clk_core                                   639.7               282.5
reg inputs                    clk_reg   50.9       21.2       21.5
reg_ack, reg_rdata            clk_reg                                    287.6               119.9
irq_guest, irq_hyp            clk_core                                   540.5               297.0
scan_in                       both      54.8       275.1      164.8
scan_out                      clk_core                                   580.7               276.4
============================  ========  =========  =========  =========  ==================  ==================

2.4 Test pins
-------------

test_mode and scan_en are static in each mode: both 0 in functional use
and both 1 in scan shift. The top holds them by case analysis. The views
give scan_en a setup of 2,500 ps at SS against clk_core, because it
reaches every scan flop and clock gate, so it must settle that long
before the first clock edge after a change. The flops form 8 chains of
1,059 and 1,060 flops, the 74 spare flops among them (run 019). Chain 0
starts with the clk_reg flops at scan_in[0] and passes to the clk_core
flops behind a lockup latch. In the ECO database each chain also holds
one to three of the change's 17 flops, each group behind a lockup latch
of its own (9 in all): chains 3 to 5 have 1,062 flops and the others
1,061 (run 019). A tester's patterns for the frozen block do not serve
the ECO database.
When test_mode is 1 the reset synchronizers are bypassed, so each reset
pin drives its domain's reset directly.

2.5 Internal margins
--------------------

A top that times the block flat, with its own clock source and
extraction, can read hold inside the block a few picoseconds worse than
the block's own sign-off does. Both databases therefore went through a
margin round on their extracted wires (the frozen flow's after its
repair round; the ECO's in eco/README.rst, section 4.2), which left no
endpoint under 6 ps of hold at FF or 10 ps of setup at SS in the
functional mode of the sign-off (run 019). The worst endpoints are the
first paths to check in a flat top, and are given in the following
table.

==========================  ==================  ==================  ==============================================
Database                    Hold under 6 ps,    Setup under 10 ps,  Worst endpoints
                            FF                  SS
==========================  ==================  ==================  ==============================================
ptw_top                     0                   0                   hold +10.2 ps at u_ingress/p1_word[32] D (from
                                                                    req_data[32]); setup +17.5 ps at
                                                                    u_walker/g_slot[5].u_slot/u_walk_gate/u_icg ENA
ptw_top_eco                 0                   0                   hold +10.6 ps at u_ingress/p1_word[20] D (from
                                                                    req_data[20]); setup +17.1 ps at
                                                                    u_walker/g_slot[5].u_slot/u_walk_gate/u_icg ENA
==========================  ==================  ==================  ==============================================

3 Resets
========

Each reset is active low, asserted asynchronously and released through
a two-flop synchronizer of its own domain. Its clock must run for at
least 4 cycles while it is asserted. No port accepts a transfer while
the logic behind it is in reset. What each reset does alone is given in
the following table and in beachcomber-ptw interface description,
section 5.

==========  ========  ========================================================================
Reset       Domain    While asserted and after release
==========  ========  ========================================================================
rst_core_n  clk_core  req_ready, req_stream_ready, rsp_valid, axi_arvalid, irq_guest and
                      irq_hyp are low, and every request, walk, parked result, syndrome
                      record and core register is dropped or reset. It is also the AXI
                      port's reset, so the interconnect drops the outstanding reads with
                      it. After release the block sweeps both caches, and req_ready stays
                      low until the sweep ends.
rst_reg_n   clk_reg   reg_ack is low and reg_req is ignored. Request, translation and AXI
                      traffic goes on.
==========  ========  ========================================================================

The block bounds each reset wire by a maximum delay of 1,111 ps with no
hold check. The views carry the resulting setup arcs (565.8 ps from
rst_core_n to clk_core and 190.8 ps from rst_reg_n to clk_reg at SS),
and the top bounds its reset nets in the same way.

4 Pins
======

Every signal pin is a 0.024 um wide, 0.4 um deep shape on the die edge,
on the 0.048 um track grid, on M4 on the west and east edges and on M5
on the south and north edges. The pins of each edge are given below.
The order is counted from the south end of the west and east edges and
from the west end of the south and north edges, and locations are pin
centres in um from the block's south-west corner.

======  =====  ====  ===================  ==========================================================
Edge    Layer  Pins  Span (um)            Pins in order
======  =====  ====  ===================  ==========================================================
west    M4     82    y 10.716 to 95.292   req_data[0] to [63], req_valid, req_ready,
                                          req_stream_ready[0] to [15]
east    M4     82    y 10.716 to 111.612  rsp_data[0] to [79], rsp_valid, rsp_ready
south   M5     147   x 61.596 to 180.588  address channel (axi_arvalid to axi_arprot), then data
                                          channel (axi_rvalid to axi_rdata[63])
north   M5     99    x 59.292 to 161.100  register port (reg_req to reg_rdata[31]), then clk_core,
                                          clk_reg, rst_core_n, rst_reg_n, irq_guest, irq_hyp,
                                          test_mode, scan_en and scan_in[i], scan_out[i] in pairs
======  =====  ====  ===================  ==========================================================

The pin order file, views/ptw_top/ptw_top_pins.txt, lists every signal
pin with the columns below. It is written from the routed database by
flow/handoff/pin_order.tcl.

======  ============================================================
Column  Content
======  ============================================================
pin     port name, one bit a line
edge    west, east, south or north
order   position on its edge, from 1
layer   M4 or M5
x_um    x of the pin centre on the die edge
y_um    y of the pin centre on the die edge
======  ============================================================

5 Supply
========

5.1 Supply pins
---------------

VDD and VSS are pins of the block's own mesh on M8 and M9. Each strap is
1.6 um wide, and each net repeats every 21.6 um, as given in the
following table (positions are the strap's lower or left edge).

=====  =====  ============  =====  ================  =======================
Net    Layer  Direction     Count  First strap (um)  Extent (um)
=====  =====  ============  =====  ================  =======================
VDD    M9     north-south   11     x 7.48            y 1.071 to 121.239
VSS    M9     north-south   12     x 4.28            y 1.071 to 121.239
VDD    M8     east-west     6      y 7.48            x 1.08 to 243.54
VSS    M8     east-west     6      y 4.28            x 1.08 to 243.54
=====  =====  ============  =====  ================  =======================

M9 is the kit's top layer and the abstract blocks every layer over the
outline, so the SoC's M9 straps continue the block's straps at the same
pitch and offsets and feed every one of them.

5.2 IR drop share
-----------------

The specification allows 3% of static IR drop per rail, from the
supply to the cells, and the drops of the levels add. The block's own
share was measured by the sign-off of run 019 with ideal supplies on
every M9 pin shape, at 0.7 V and the workload's 109.2 mW (about
156 mA), most of it macro power from the typical-only model, so both
figures are estimates. The SoC grid must deliver each rail to
the block's M9 straps within the remainder, as given below.

=====  =================  ==========================================  =====================
Rail   Block's drop       Worst point                                 Left to the SoC grid
=====  =================  ==========================================  =====================
VDD    14.3 mV (2.04%)    macro u_park/u_rsp_bank1, (205.87, 90.38)   0.96% (6.7 mV)
VSS    13.8 mV (1.97%)    macro u_park/u_rsp_bank1, (205.87, 90.00)   1.03% (7.2 mV)
=====  =================  ==========================================  =====================

6 Building the views
====================

The abstract and timing views come from the flow's abstract step
(generate_abstract.tcl), run once for each corner in a results folder of
its own under build/handoff/work, which holds links to the database and
the SPEF and an SDC without set_driving_cell. With set_driving_cell,
write_timing_model counts the clock driver's delay into every arc. The
netlist, SPEF and pin order come from flow/handoff/extract.tcl and
flow/handoff/pin_order.tcl. The frozen views read
build/flow/results/asap7/ptw_top/base, and the ECO views read
HANDOFF_ECO_RESULTS (build/eco/flow by default), each from its
6_final.odb and 6_final.gds.

7 Frozen and ECO views
======================

The late change checks the stage-2 parity bit on every lookup, treats a
failing matching way as a miss, and counts every such lookup, whether a
request or a walk made it, in PARITY_ERRORS (register 0x03). One flipped
bit therefore typically adds two, for the request's lookup and the first
lookup of the walk that follows it. Its logic lies beside the stage-2
macros, and it keeps the outline, the pins and their order. The patched
block's behaviour is given in beachcomber-ptw interface description,
section 7, and its design in beachcomber-ptw specification, section 12.
The ECO database is the frozen routed database of run 019 with the
change spliced in and a margin round on its extracted wires (run 019).
The differences are given in the following table.

===============================  ===============================  ===============================================
Item                             Frozen, ptw_top                  ECO, ptw_top_eco
===============================  ===============================  ===============================================
cell name in every view          ptw_top                          ptw_top
outline                          244.620 x 122.310 um             the same
pins, edges and order            section 4                        the same (the two pin order files differ
                                                                  only in their title line)
LEF abstract                     views/ptw_top/ptw_top.lef        the same apart from its title line
supply straps                    section 5.1                      the same (the ECO adds no strap)
stage-2 lookup                   parity bit written, never read   parity checked, and a failing matching way
                                                                  is a miss
register 0x03, PARITY_ERRORS     reads 0                          16-bit count of the failing lookups of
                                                                  requests and walks, saturating
added cells                      none                             723: 718 of the change and 5 of the margin
                                                                  round (4 hold buffers, 1 slew buffer); no
                                                                  frozen cell moved or changed
spare cells                      35 islands, 914 cells            the same cells and places, none used; their
                                                                  places in the chains follow the new flops
scan chains                      8 chains of 1,059 and 1,060      8 chains of 1,061 and 1,062 flops, with 9
                                 flops                            more lockup latches (section 2.4)
clock insertion, clk_core        SS 303.0 to 485.6 ps,            SS 304.8 to 486.4 ps,
                                 FF 175.2 to 285.2 ps             FF 176.2 to 286.1 ps
setup at SS, hold at FF          +17.5 ps, +10.2 ps               +17.1 ps, +10.6 ps
data slew at SS                  0.291 ns                         0.294 ns
clock pin slew at TT             48.9 ps                          48.9 ps
static IR drop, VDD and VSS      2.04%, 1.97% (estimates)         2.04%, 1.97% (estimates)
power on the workload            109.2 mW (estimate)              109.3 mW (estimate)
sign-off                         SIGNOFF PASS (run 019),          SIGNOFF PASS (run 019), release 1.2
                                 release 1.2
===============================  ===============================  ===============================================

The ECO's port arcs follow those of section 2.3 within 2.0 ps: its
clock tree carries the new registers and arrives 1 to 2 ps later, so
its clock-to-output arcs and its hold arcs grow by up to 2.0 ps (the
hold of scan_in at FF and the earliest scan_out) and its setup arcs
shrink by up to 1.7 ps (scan_in at SS). They are given below in the
same form, printed by flow/handoff/arc_table.py from the committed ECO
views (run 019).

============================  ========  =========  =========  =========  ==================  ==================
Group                         Clock     Setup, SS  Hold, SS   Hold, FF   Clock to output,    Clock to output,
                                                                         SS, latest          FF, earliest
============================  ========  =========  =========  =========  ==================  ==================
req_valid, req_data           clk_core  118.3      289.0      176.5
req_ready, req_stream_ready   clk_core                                   644.4               307.0
rsp_ready                     clk_core  66.0       288.3      169.7
rsp_valid, rsp_data           clk_core                                   608.4               278.3
axi inputs                    clk_core  11.1       260.2      165.4
axi outputs                   clk_core                                   641.0               283.2
reg inputs                    clk_reg   50.9       21.2       21.5
reg_ack, reg_rdata            clk_reg                                    287.6               119.9
irq_guest, irq_hyp            clk_core                                   541.7               297.9
scan_in                       both      53.1       276.2      166.8
scan_out                      clk_core                                   581.9               278.4
============================  ========  =========  =========  =========  ==================  ==================
