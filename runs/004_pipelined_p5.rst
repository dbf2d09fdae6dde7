.. ============================================================================
.. 004_pipelined_p5.rst: placement after the P5 and slot-grant changes
.. ============================================================================

==================================================
Run 004: placement after pipelining P5 and grants
==================================================

1 What was run
==============

``make place`` on the RTL of commit 813a11e, a full rebuild on eight
threads (11 minutes 10 seconds), with the same timing setup as run 003.

2 Changes since run 003
=======================

Run 003 showed two paths that held a decision and its consequences in
one cycle. The RTL was changed as follows:

* the order-head and egress-room flags that P5 uses are computed one
  stage earlier and registered, so P5 only selects;
* the replay's reservation post is formed from registered counts, and a
  walk slot acts on a registered grant, while the reservation is still
  posted two cycles ahead of its slot;
* wide count compares in the replay and parking logic were replaced by
  registered flags.

All eleven bench runs passed on the changed RTL, with the same figures
(hit_throughput_pct 100, bypass_latency_cycles 6).

3 Result
========

The table below compares the two runs at global placement.

=================================  ==============  ==============
Figure                             Run 003         Run 004
=================================  ==============  ==============
setup WNS at SS                    -170.6 ps       +5.1 ps
setup TNS at SS                    -154.7 ns       0
failing endpoints                  1,677           0
hold WNS at FF, ideal clocks       -11.9 ps        -12.0 ps
P4 (stage-2 read) slack            +253.9 ps       +252.5 ps
synthesized cells                  56,239          56,367
cell area at placement             7,563 um2       7,458 um2
utilization                        52.12%          51.51%
stage-2 channel density            43.8%           40.3%
scan flops in 8 chains             7,999           8,286
=================================  ==============  ==============

The worst paths now run from u_ingress/p1_word[48] into the stage-1
PLRU state (+5.1 ps) and from the stage-1 hit register into the stage-2
PLRU state (+6.4 ps). Hold at FF is negative only because clocks are
still ideal and no hold repair has run.

4 Not run
=========

Clock tree synthesis, routing, extraction and the sign-off's timing
checks have not run on this RTL. A trial of the clock tree hooks on the
run 003 database read -193.7 ps of setup after the tree, worst on the
enables of walk-slot clock gates, and hold repair added 11,757 buffers.
Those paths are the next work.
