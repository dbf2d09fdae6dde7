.. ============================================================================
.. 009_clock_tree.rst: clock tree trials on placed databases
.. ============================================================================

=====================================
Run 009: clock tree trials
=====================================

1 Cause
=======

Run 008 left the clock tree as the tree builder made it, and four of its
sign-off misses came from it. The tree of that run was read back with
its SPEF at TT, one group for each clock gate, and its hold buffers were
followed to the pins that they serve. The findings are given below.

* 9,955 of the hold buffers of run 008 ended at scan inputs, and 4,279 of
  8,287 scan inputs had at least one (up to 12). A shift path has no
  logic, so any skew between its two flops became hold buffers. The
  chains were stitched by location alone and passed between registers of
  different clock gates.
* The gates are clocked from a tree of their own, and the branch behind
  each gate is built afterwards. The group means spread from 239 ps
  (walk slot load registers) to 339 ps (walk slot state registers)
  against 296 ps for the ungated registers at TT.
* Behind the walk slot load gates, the builder placed each leaf buffer
  at a branch point of its own tree, up to 70 um from its registers, with
  a dummy load beside it. Those leaves had up to 230.7 ps of slew at TT
  against the specification's 60 ps.
* Each macro clock pin (25 fF) was hung on the nearest register leaf net
  and saw up to 188 ps of slew at TT.

2 Changes
=========

The changes were tried one after another on placed databases, and each
was judged at the clock tree stage with placement parasitics. They are
given in the following table, in the order tried. Trials A to C ran on
run 008's netlist, trials D and E on the RTL with the read-ahead replay.

=====  ================================================================  ===========  ============  ============
Trial  Change                                                            Hold bufs    Leaf slew,    Setup WNS,
                                                                         at the tree  TT (ps)       SS (ps)
=====  ================================================================  ===========  ============  ============
008    builder defaults, macros on the nearest leaf                      7,582        230.7         --
A      chains by clock gate; clusters of 16 within 20 um; a buffer       4,875        190.3         +0.4
       for each macro clock pin
B      A, and leaves over 25 um split into 20 um squares; gated          2,694        190.3         +1.2
       branches balanced by delay buffers and lifts
C      B, and leaf buffers moved to their registers                      2,283        143.8         +0.3
D      C, with dummy loads moved along; macros aimed 60 ps ahead;        4,015        82.3          -0.6
       new RTL
E      D, and the SDC read again after balancing                         2,928        82.3          -0.7
=====  ================================================================  ===========  ============  ============

Trial A's clustering options held the ungated leaves but not those
behind the gates, which the builder clusters by load alone. Trial C's
moves missed the walk slot load leaves, because their nets also held the
builder's dummy loads, and the script then skipped them. In trial D the
SDC's port latencies were read before the balancing moved the branches,
so input ports showed up to -120 ps of hold at FF, which took about
1,100 buffers. In trial E the only leaf above 52 ps is a net of the
register tree that drives one register beside eleven leaf buffers. The
final script also splits such a register off the trunk.

3 Figures of trial E
====================

Trial E ran on the RTL of commit bf6c765 with the scripts of commit
5896629, except the split of trunk nets, which was added after it. Global routing
followed it with no overflow. checks/clock_skew.tcl on its global-route
database (placement parasitics) gave the following lines.

::

    Clock      Period Registers     Mean      Min      Max    Skew  Ports Worst off     Bar
    clk_core     1111      8291    488.9    446.6    563.4   116.8    715      54.7    55.6
      22 macro clock pins from 428.9 to 561.0, mean 493.6
    CLOCK SKEW PASS (slow)
    clk_core     1111      8291    278.5    249.3    329.8    80.4    715      45.8    55.6
    CLOCK SKEW PASS (fast)

The table compares the branches at TT with run 008.

=============================================  ================  ================
Figure at TT                                   Run 008           Trial E
=============================================  ================  ================
ungated register mean                          296.1 ps          354.3 ps
gate group means                               239 to 339 ps     346 to 369 ps
worst register clock pin slew                  230.7 ps          82.3 ps (one
                                                                 trunk net),
                                                                 51.6 ps elsewhere
worst macro clock pin slew                     188.8 ps          44.0 ps
scan inputs with hold buffers                  4,279             1,125
hold buffers, tree and global route            9,616             3,251
=============================================  ================  ================

Global routing's repair then reached +4.1 ps of setup and +15.0 ps of
hold with its own estimates, with 323 more hold buffers.

4 What is open
==============

The insertion delay rose by about 100 ps at SS, since the early branches
were delayed to the ungated mean. The macros did not reach their aim of
60 ps ahead of the registers: their mean is about that of the registers,
because a lift to a higher level of the register tree brought a long
wire with it, and several were delayed again after overshooting. The
fault log inputs, which needed up to 97 ps of hold at FF with the macros
on the leaves, no longer take hold buffers. None of these trials was
routed. The port skew stands 0.9 ps inside its bar at SS.
