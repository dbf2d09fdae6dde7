.. ============================================================================
.. README.rst: stage-2 parity ECO, patch and splice points
.. ============================================================================

=======================
Stage-2 parity ECO
=======================

The late change checks the even parity of every stage-2 cache entry on
each lookup and treats a matching way whose parity fails as a miss. It
counts every stage-2 lookup that fails in this way, whether a request or
a walk made it, in PARITY_ERRORS (register 0x03). Its behaviour is given
in beachcomber-ptw interface description, section 7, and its design in
beachcomber-ptw specification, section 12. The frozen RTL, bench and
flow stay as they are. The change is held here as patches, which make
applies to copies of the frozen sources.

1 Files
=======

The folder holds the following files.

===============  ==============================================================
File             Content
===============  ==============================================================
rtl.patch        RTL change, paths relative to rtl/ (``--- a/ptw_top.sv``)
tb.patch         bench change, paths relative to tb/ (when present)
design.json      design file of the ECO level, on the patched copies
eco.mk           make targets of the ECO, included by the Makefile
===============  ==============================================================

The sign-off configuration of the ECO is signoff/ptw_top_eco.toml. It
has the frozen block's limits, modes, macros, port budgets, structure
allowances, crossings and scan entries, a [frozen] table on the frozen
routed database, and goals of its own.

2 RTL change
============

The patch adds two units and changes two files, as the following table
shows. Every other frozen file is left as it is.

=======================  ==========================================================================
File                     Change
=======================  ==========================================================================
ptw_parity_check.sv      new: four 128-bit parity trees, the qualified hit and the mismatch flag
ptw_parity_counter.sv    new: 16-bit saturating count of failing lookups and the read of 0x03
ptw_walk_cache.sv        instance u_parity in generate block g_parity (stage-2 cache only); the
                         hit registers load the qualified hit; new output port parity_error;
                         assertion that a fill writes good parity
ptw_top.sv               instance u_parity_errors between u_context and u_reg_bridge, counting
                         when the mismatch flag is high; the register file's answer is renamed
                         register_rdata
=======================  ==========================================================================

The frozen logic is kept whole. The new units take their inputs from
nets that the frozen netlist already has, and only two groups of
frozen connections change: the data input of the P4 hit register of
the stage-2 cache, and the 32 read-data inputs of the register bridge.

3 Splice points
===============

The names below are those of the frozen synthesized netlist
(SYNTH_HIERARCHICAL, modules ``ptw_walk_cache$ptw_top.u_s2_cache`` and
``ptw_top``). In the routed database the same objects carry the instance
path with ``/`` (``u_s2_cache/_1112_``). Nets that placement buffered
have other names there, so each point is also given by the cell and pin
that the ECO script can find by query. The generated names hold for this
frozen database only, and a rebuild of it needs them found again from
the cells and pins given here.

3.1 Nets cut and re-pointed
---------------------------

Two groups of frozen connections are cut. Each is re-pointed through a
new unit, as given in the following table.

====================================  ================================================  ================================================
Frozen net                            Cut at                                            Re-pointed
====================================  ================================================  ================================================
u_s2_cache ``_1112_``, driven by      D of ``hit_touch_q$_SDFF_PN0_``, its only sink;   ``_1112_`` drives u_parity frozen_hit, and
``_8486_`` (AND3x1): the frozen hit   the register also stands for result_hit, which    u_parity hit drives the D pin
term with the synchronous reset       synthesis merged into it
top ``access_rdata[31:0]``, driven    every input pin of u_reg_bridge on the net        u_context drives u_parity_errors
by the access_rdata flops of          (bit 0 in the routed database:                    register_rdata, and u_parity_errors
u_context                             ``u_reg_bridge/_1123_`` pin C)                    access_rdata drives the pins that were cut
====================================  ================================================  ================================================

3.2 Nets tapped
---------------

The following frozen nets gain loads but keep their drivers and all
their frozen sinks.

==========================================  ==================================================================
Frozen net                                  Feeds
==========================================  ==================================================================
u_s2_cache ``tag_read[255:0]``,             u_parity trees; flat bit (3 - w) x 64 + b is bit b of way w, so
``data_read[255:0]``                        ``u_tag0`` rd_out[63:0] is ``tag_read[255:192]``; bits that the
                                            frozen logic leaves unread are tapped at the macro pins
u_s2_cache ``way_match[0]``,                u_parity way_match[0], [1], [2]
``way_match[1]``, ``way_match[2]``
u_s2_cache ``_1419_`` (driver ``_4921_``    u_parity way_match[3]; way 3 has no named match net
NOR3x1)
u_s2_cache ``_0042_``, QN of                u_parity lookup, through one inverter
``compare_lookup$_SDFF_PN0_``
u_s2_cache ``rst_n``, top ``core_rst_n``    reset of the mismatch flag and of the counter
top ``access_address[7:0]``                 u_parity_errors address decode
top ``scan_en``                             test enable of the counter's clock gate
clk_core                                    17 new flip-flops and one clock gate
==========================================  ==================================================================

In the routed database the four way matches are the inputs of the OR4
``u_s2_cache/_5833_`` that drives ``_2192_``, the third input of
``_8486_``: pin C carries way 0, A way 1, B way 2 and D way 3. The
frozen netlist names way 1 and way 2 twice (``_1221_`` and ``_1301_``
feed the OR4, and ``way_match[1]`` and ``way_match[2]`` are copies),
and either copy may be tapped.

3.3 New cells
-------------

A Yosys synthesis of the two new units alone, mapped at 1,111 ps to the
kit's LVT and RVT cells at SS, gives the figures below (estimate; the
ECO's own synthesis replaces them).

=====================  ======  ==========  ============================================
Unit                   Cells   Area (um2)  Of which
=====================  ======  ==========  ============================================
ptw_parity_check       514     67.5        336 XNOR2, 172 XOR2, 1 flip-flop
ptw_parity_counter     92      12.4        16 flip-flops, 1 clock gate (ICGx1)
=====================  ======  ==========  ============================================

The ECO's synthesis in the flow, with the whole patched design, gives
515 cells (86.8 um2) in ptw_parity_check and 145 cells (15.8 um2) in
ptw_parity_counter (run 019, with the mended count).

The longest path of ptw_parity_check, from a read-data bit to the hit,
is 9 cells and 251 ps at SS without wires. The 17 new flip-flops are
not scan flops in the synthesized units, so the ECO script maps them
to scan flops and stitches them into the chains, or the scan targets
cannot hold.

4 Build
=======

``make eco-sources`` copies rtl/ and tb/ to build/eco/rtl and
build/eco/tb and applies rtl.patch and tb.patch with ``patch -p1`` and
no fuzz, so any hunk that does not apply stops the build. ``make
eco-bench`` runs the bench of the ECO design after it::

    signoff run signoff/ptw_top_eco.toml --only lock,design,bench -j $(JOBS) --out build/signoff/eco_bench

The ECO's files for sign-off are the following.

====================================  ===========================================================
File                                  Content
====================================  ===========================================================
build/eco/flow/1_2_yosys.v            the patched RTL synthesized with the frozen flow settings
                                      (RTL_DIR=build/eco/rtl picks up the new units)
build/eco/flow/6_final.odb            the frozen routed database with the ECO applied
build/eco/flow/6_final.gds            its GDS
====================================  ===========================================================

The [frozen] table starts from
build/flow/results/asap7/ptw_top/base/6_final.odb and keeps the pins,
their order, the outline and the placement of every frozen cell.

``make eco-flow`` (eco_flow.mk) builds them. It synthesizes the patched
RTL with the frozen flow's settings and runs the scripts of eco/flow on
the frozen routed database, as given in the following table.

====================  ==========================================================================
Script                Step
====================  ==========================================================================
eco_timing.tcl        slack of the frozen database and, at the end, of the ECO database, with P4
                      from the stage-2 macros and into the hit register
eco_edit.tcl          copies the new units' cells from the patched netlist, makes the cuts,
                      connects the unit inputs to the nearest frozen copy of each net, gives a
                      new sink more than 15 um from a frozen driver a buffer at that driver,
                      spreads the new flops over the 8 chains (section 4.1), places the new
                      cells with every frozen cell locked, repairs the nets of the new cells
                      with the frozen flow's slew and capacitance margins and puts the fill
                      back
eco_route.tcl         detailed route of the nets without a wire, with the clock tree's rules
                      kept from M4 up (section 4.3); an attempt that stops with DRT-1231 leaves
                      the pin, and the next attempt also routes afresh the nets of every cell
                      in the new cells' rows, tree nets excepted (three attempts at most)
eco_names.tcl         flat names for the new units' cells and nets, which have no module instance
                      in the frozen database's hierarchy, and a free name for a net that repeats
                      a cell's name; it runs after the route and again after the margin round
eco_margin.tcl        margin round on the extracted wires of the routed ECO (section 4.2):
                      slew by a buffer at the driver, setup at SS by threshold flavour, hold
                      at FF by delay buffers, then the
                      frozen round's placement, incremental global route and detailed route of
                      the touched nets (flow/scripts/route_repair.tcl in its eco mode)
eco_fill.tcl          lists the cells and fill of the routed ECO before the margin round, and
                      puts the fill back after it under its own names where no new cell lies
eco_budgets.tcl       slack of the final ECO database with the flow's SDC, whose port budgets
                      follow the database's own extracted clock tree as the sign-off's do
                      (eco_timing_budgets.rpt); eco_timing.tcl reads the frozen database's SDC
eco_picture.py        the layout pictures of the stage-2 channel and of the whole die, with the
                      new cells outlined
====================  ==========================================================================

The flow's own finishing steps (extraction, final report, GDS) follow
the second run of eco_names.tcl. As in the frozen flow, each step runs
again when the content of its scripts or sources changes, not their
dates: eco_flow.mk keeps a digest of each step's inputs in
build/eco/flow/stamps and rewrites it only when the digest differs.

4.1 Placement and scan rules of the splice
------------------------------------------

Each new cell starts at the mean of the frozen pins that it connects
to and of the new cells beside it, held inside the stage-2 channel.
A cell that drives frozen sinks whose mean lies more than 40 um outside
the channel stands at the mean of its frozen pins instead, unheld.
These are the counter's register read multiplexer and its inverters
(32 cells in run 019): they join access_rdata between the context unit
and the register bridge, both about 90 um west of the channel, so that
only the 16 count bits and the address decode cross to them.

The new flops keep the chains balanced within one flop: each goes to
the chain that is shortest at that moment, the nearest first when
chains are equal. A chain takes its share in front of the frozen flop
where it passes nearest to the new flops, at a link between two flops
of the clk_core port, and each group of new flops that shares a clock
net follows a lockup latch (DLLx2, which drives the wire from the
frozen flop to the new flops) clocked like the member before it.
The script stops (FLW-0964) if the chains end more than one flop apart.
``make eco-guard-fail`` shows that stop on a bad start database: it
cuts chain 0 of the frozen database 40 flops short
(tests/cases/eco_scan_guard/chain_short.tcl), which the 17 new flops
cannot make up, and expects the splice to fail with FLW-0964. On the
run 011 database the splice stopped with chains of 1,025 and 1,048
flops. The target needs the frozen database, so it runs outside CI.

4.2 Margin round
----------------

The ECO route of run 013 left the ECO database with 1.8 ps of setup at
SS and 1.3 ps of hold at FF in sign-off. The setup path runs from the
input port req_data[50] into u_ingress, far from the change; its input
budget counts from the clock tree's mean arrival, which the ECO route
moved about 15 ps later (runs/013_eco_closure.rst, section 3). A top
that times the block flat can read hold inside it a few picoseconds
worse than the block's own sign-off does (doc/integration.rst, section
2.5). eco_margin.tcl therefore times the routed ECO database on its
own extracted wires, with the flow's SDC, whose port budgets follow
the extracted clock arrival as sign-off's do, and aims at 15 ps of
setup at SS and 10 ps of hold at FF in that timing, with every net
within its Liberty slew limit (320 ps at SS for data):

1. slew by one buffer (BUFx4) beside the driver of each net over a slew
   limit, for the net's loads more than 20 um from the driver, so that
   no frozen cell changes; a net without such loads, or with a port on
   it, is reported and left to sign-off. The splice hands each chain
   back from the change's last flop on it to the frozen flop that
   followed the cut, on the net that also feeds the flop's own logic,
   and that wire can run 80 um;
2. setup by threshold flavour only (RVT to LVT), which keeps each
   cell's footprint and place;
3. hold by ``repair_timing -hold``, which adds delay buffers and takes
   no setup slack below the setup aim, then one delay buffer in front
   of each endpoint left under the hold aim whose setup has 30 ps more
   than the setup aim.

It stops (FLW-0971, FLW-0972) if a repair removed a frozen cell or
changed its footprint, and locks every cell that changed flavour, so
that only the new buffers are placed. eco_margin.rpt gives its slack
before and after each step and a line for each net over a slew limit. The placement, the incremental
global route, the detailed route of the touched nets with its DRT-1231
retries and the extraction for the report are the frozen round's
(flow/scripts/route_repair.tcl, in its eco mode). That script removes
every fill cell; eco_fill.tcl lists the fill before the round and puts
each cell back under its own name where no new buffer lies, and fills
the rest of its span beside the new buffers, since the [frozen] check
counts a frozen fill cell that is gone as a removed cell.

eco_fill.tcl stops (FLW-0974) when the database that it fills still
holds fill cells. ``make eco-fill-guard-fail`` gives it the routed ECO
database before the round, which holds its fill, and expects that
stop; it needs the ECO's routed database, so it runs outside CI. The
stops of eco_margin.tcl (FLW-0971, FLW-0972) have not been seen to
fail. ``make eco-margin-picture`` outlines the round's cells on the
whole die (build/eco/pictures/eco_margin_die.png).

4.3 Route and the clock tree's rules
------------------------------------

The tree builder gives the root nets of each clock tree a non-default
rule of double spacing at the default width on every routing layer
(CTS_NDR_0 to CTS_NDR_55, on 117 nets of the frozen database). The
global router lays the tree from M4 up (MIN_CLK_ROUTING_LAYER), so on
M1 to M3 a tree net has only its pin access. Read back from the
database, those wires break the double spacing against the other pins
of their own cells on M1, and a route with the rules as built reroutes
tree nets around the markers. Up to release 1.1 the ECO route therefore
took the rules off, and the signal nets that it routed again could run
at the minimum spacing beside the tree (runs/013_eco_closure.rst,
section 3).

eco_route.tcl now routes each tree net that has a rule with a copy of
it (CTS_NDR_0_eco and so on), which keeps the double spacing from M4 up
and has the default spacing on M1 to M3. The tree builder's rules go
back on the nets after the route. The copy keeps an entry for every
routing layer, because the router's write-back crashes on a wire whose
layer the net's rule leaves out. A tree net that the ECO changed starts
without a wire and is routed with its own rule's copy when it has a
rule. The register leaves that the new clock gate taps
(clknet_leaf_69_clk_core_regs and clknet_leaf_74_clk_core_regs) have no
rule, since the tree builder rules only the root nets, so they are routed
at the default spacing, as in the frozen route.

A net belongs to the tree when one of its pins is a clock pin in
Liberty (flop, latch, clock gate or macro), or when it feeds a buffer
or inverter whose output net belongs to the tree. The tree builder types
only part of its nets as CLOCK, so the type is not used. The DRT-1231
retry never takes the wire off a tree net, not even on a reported pin.

eco_route.rpt gives the following lines besides the nets routed and the
antenna count.

==============================================  ==============================================================
Line                                            Content
==============================================  ==============================================================
Router markers by iteration                     the router's marker count after each of its iterations
Tree nets routed here                           tree nets that started without a wire, each with its rule
Other tree nets whose wires the router changed  tree nets that the ECO left alone but the route moved
New wires closer to a tree net than its         wire segments routed here that lie within a rule's spacing of
rule's spacing                                  a ruled tree net, on the layers where the rule doubles it
==============================================  ==============================================================

``make clock-insertion`` compares the clk_core insertion of the ECO
database with the frozen block's over one list of pins, the frozen
block's own register clock pins, which checks/clock_skew.tcl writes
from the frozen database. The ECO's new sinks (its flops and lockup
latches) are reported apart. The mean, minimum and maximum over the
list must each come within 3 ps of the frozen block's at SS and at FF.

The margin round's route (flow/scripts/route_repair.tcl in its eco mode)
still takes the rules off while it routes the nets of its new buffers,
since that script belongs to the frozen flow.

5 Bench
=======

eco/design.json lists the frozen bench runs on the patched copies,
which must pass unchanged. The runs of the change come from tb.patch.
The goals of the change are the figures that its run prints:

=================================  ======  ==============================================
Figure                             Bound   Printed as
=================================  ======  ==============================================
bench_parity_errors_counted        min 1   ``FIGURE parity_errors_counted N``
bench_parity_hit_latency_cycles    max 6   ``FIGURE parity_hit_latency_cycles N``, hits
                                           on a refilled entry
=================================  ======  ==============================================

The parity cases flip bits of the stage-2 entries through a bench port
of the macro model (tb.patch: fakeram7_128x64.sv and
ptw_macro_port_pkg.sv), which each model serves under its instance
name. A case finds the model of a way by the end of that name: the RTL
gives ``ptw_tb.dut.u_s2_cache.u_tag0.u_macro``, and the sign-off's
flattened netlists give ``ptw_tb.dut.u_u_s2_cache.u_tag0.u_macro``, so
the path may follow a dot or an underscore, and exactly one model must
match. The same cases therefore run on the RTL and on both netlists
(runs/013_eco_closure.rst, section 2.2).

The run ``full_queue,parity,parity_walk`` holds the cases of the count.
The bench predicts PARITY_ERRORS in two ways and checks both against
the register: a model of the rule of beachcomber-ptw interface
description, section 7.3, and a monitor of the stage-2 macros that
counts the lookups that read a valid way whose parity fails. parity_walk
flips a bit of an entry that only walks look up (the stage-2 entry of a
stage-1 table page, and the IPA page of a request whose stage-1 lookup
misses), then sends a request that walks through it, and expects one
count for each walker lookup that finds the failing way. The monitor
sees the words of all four ways but not the key that a lookup compares,
so its count stands only where the failing entry's key is the only one
looked up in its set, and the cases arrange that.
