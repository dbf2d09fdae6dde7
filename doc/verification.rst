.. ============================================================================
.. verification.rst: top-level testbench and test plan
.. ============================================================================

==============================
beachcomber-ptw test plan
==============================

The top-level testbench drives ptw_top at its ports only and checks every
translation, syndrome record and register read against a reference model
written from the interface description. It is built by Verilator with
``--binary --timing`` and runs once for each run name below, with
``+period_ns`` added last. A run ends with ``BENCH PASS``, or prints
``BENCH FAIL`` with the cycle and the reason and stops with ``$fatal``.

1 Structure
===========

1.1 Files
---------

The testbench consists of the files below.

=============================  ===============================================================
File                           Content
=============================  ===============================================================
model/ptw_model_pkg.sv         reference model: descriptor memory, walk, port words, table builder
tb/ptw_tb_pkg.sv               port mirror, request driver, scoreboard, register host, address plan
tb/ptw_tests_pkg.sv            the run sequences
tb/ptw_axi_responder.sv        AXI4 read slave over the model memory
tb/ptw_tb.sv                   clocks, the design as ``dut``, the responder, pin drive, sampling
=============================  ===============================================================

The model, the bench state and the runs are static members of the classes
ptw_model, ptw_bench and ptw_tests. Verilator copies a module or package
task into every caller, and the bench calls the walk and the register
handshake from a few hundred places, so the classes keep the build to about
ten seconds.

1.2 Clocks, drive and sampling
------------------------------

clk_core has the period given by ``+period_ns`` (1.111 ns by default).
clk_reg has a period of 4.0 ns and starts 0.37 ns after time zero, so its
edges never meet those of clk_core. Outputs are sampled and inputs driven
0.2 of a period after each rising edge of their clock, which holds in a
netlist without delays too. A transfer is counted on the edge at which the
sampled ready and the driven valid were both high. Each reset is asserted
between edges for at least 4 cycles of both clocks.

The classes never write a pin. They set drive values and then fire an
event, and an ``always`` block of ptw_tb copies every drive value to its pin.
Verilator 5.046 does not re-evaluate a net that depends on a variable
written by a class method until the next clock edge, so a netlist, which
has gates between the pins and the flip-flops, would otherwise see each
input one cycle late.

The request driver keeps one queue per stream and offers the oldest request
of the next stream in turn whose req_stream_ready bit is high. An offered
request is held until it is transferred. The register host serves one access
at a time and follows section 1.5 of the interface description, lowering
reg_req one cycle after the cycle in which reg_ack is high.

1.3 Reference model
-------------------

The model walks a sparse descriptor memory as sections 2.2, 2.3 and 4.3 of
the interface description state: four levels per stage, every stage-1 table
address and the final IPA translated by stage 2, blocks at levels 1 and 2
taking their low bits from the input address, and faults in the order
external abort, invalid descriptor, address size, access flag. Table
descriptors carry set bits in their ignored and table-attribute fields, and
leaves in their software fields, so a decode that reads them gives a wrong
translation. Block descriptors in the mixed run carry set bits below the
block size.

The AXI responder reads the same memory when it accepts a read, and answers
with the injected response of the address (OKAY, EXOKAY, SLVERR or DECERR)
after a random latency plus any extra delay set for the address. It resets
with rst_core_n and then drops every read. Output pages of leaf descriptors
are never read, so the address plan spreads them over all 36 bits of the
page number.

The expected translation of a request is computed when it is transferred,
from the context that the bench last committed. Around a table change or a
context commit the outcome is not fixed, so the request then carries both
the old and the new outcome. A request accepted after the acknowledge of a
commit carries only the new one, and from the first acceptance after an
invalidate sweep so does every open request.

1.4 Latency prediction
----------------------

Latency is counted from the edge of the west transfer to the edge of the
east transfer. A request is expected to take exactly 6 cycles, with rsp_valid
from the fifth edge, when both of its lookups are predicted to hit, every older request of its stream still in the block was
itself expected to take 6 cycles, and the east port has been idle at least
once since rsp_ready was last low. A cache entry is counted as present from
20 cycles after a translation that needs it has left. The interface
description does not state the replacement policy, so this prediction makes
no hit in a set that may have received more than two distinct tags since the
last sweep. Tree PLRU never evicts one of two tags in a set, so the
prediction holds for it.

1.5 Replacement sequence
------------------------

The specification (section 7.1) names tree PLRU as the replacement policy of
both caches. The invalidate run checks it in full sets with the sequence
below, which every set of a round goes through step by step, each step
ending when its translations have left and 40 cycles have passed. Tags are
pages that share the set. Each hit must take exactly 6 cycles and each miss
more than 6. The victim of step 3 is the same whether the four fills into
the empty set took the ways in order or in tree PLRU order, and after step 5
the ways of tags 1 and 2 are not touched again, so every later victim is
fixed by tree PLRU alone. True LRU evicts the same tags in steps 3 and 5.

====  ===============  =======  ================================
Step  Tags             Outcome  Tag evicted by the step
====  ===============  =======  ================================
1     0, 1, 2, 3       miss     none
2     1, 2, 0          hit
3     4                miss     3
4     0, 1, 2, 4       hit
5     3                miss     0
6     3, 4             hit
7     5                miss     1 or 2, the one in way 1
8     3, 4, 5          hit
9     6                miss     2 or 1, the one in way 2
10    4, 5             hit
11    7                miss     6
12    3, 5, 4, 7       hit
13    6                miss
====  ===============  =======  ================================

The first round uses the 8 bypass streams and covers all 128 sets of the
stage-2 cache. The second uses the 8 two-stage streams and covers the 64
sets of both caches that hold no stage-1 table address (the address plan
places those in sets 4 to 7 of each group of eight).

2 Checks in every run
=====================

The following checks apply in every cycle of every run.

==================================  ==================================================================
Check                               Rule
==================================  ==================================================================
translation content                 rsp_data equals the model word of the oldest open request of its
                                    stream, as an abort only after a terminate of that entry
order and uniqueness                per stream, translations leave in the order of acceptance, each
                                    trans_id exactly once; nothing open at the end of a run
east port                           rsp_data and rsp_valid hold while rsp_ready is low
parking credit                      req_stream_ready[s] falls on the transfer that takes the last free
                                    entry of s and rises on the second edge after a departure frees one
latency                             exactly 6 cycles, rsp_valid from the fifth edge, where section 1.4
                                    predicts it
core reset                          req_ready, req_stream_ready, rsp_valid, axi_arvalid, irq_guest
                                    and irq_hyp low from the third cycle of a core reset
AXI address channel                 arlen 0, arsize 3, arburst 1, arcache 2, arprot 2, 8-byte address,
                                    request held until arready, one read outstanding per arid, arid
                                    below WALK_SLOTS (8)
AXI read data                       axi_rready high from 8 cycles after a core reset ends
register port                       reg_ack for exactly one clk_reg cycle per access, never without
                                    an access and never in a register reset
syndrome record                     each record equals the model record of the faulting request
==================================  ==================================================================

3 Runs
======

The runs are listed below. Runs that use random numbers take ``+seed=N``
(default 1). Twelve runs are the most that the sign-off accepts, so a
further case joins the run whose set-up it shares.

==  ==================  =============================================================  ==============  ===============================================================
No  Run                 What it covers                                                 Finding, case   Pass criterion
==  ==================  =============================================================  ==============  ===============================================================
1   test=workload       16 streams, half bypassed, 4 pages each warmed, then 1,400     both goals      at least 100 translations per 100 cycles in a 1,000-cycle
                        hits at one per cycle with register reads inside the window                    window; every hit exactly 6 cycles; both figures printed
2   test=one_stream,    200 back-to-back hits of bypass stream 1; 200 more with        R1, east        all 200 accepted and sent in 200 consecutive cycles, each
    merge_window        rsp_ready low for one cycle; three bursts of 100 with          back-pressure,  exactly 6 cycles; after each low period every translation
                        rsp_ready low for 2, 7 and 12 cycles. merge_window: streams    stage-2 walks   leaves once. merge_window: every stage-2 descriptor read
                        0, 1 and 2 on one bypass context, cold caches, reads           of one page     exactly once for each IPA page whose walk passes it, the
                        answered in 1 cycle, three requests to one page 0 to 3         starting close  achieved gaps equal to the intended ones, every translation
                        cycles apart (24 trials); two pages of one two-stage stream    together        matches the model
                        under one level-3 table, 0 to 3 cycles apart (16 trials)
3   test=starve         streams 0 to 14 send hits every cycle; stream 15 parks two     R2, C2, W1,     every counted wait within the 10 cycles of interface section
                        hits behind a slow miss, three times; 38 trials of stream-15   RA3 to RA5,     4.2, counted as that section states (section 3.2); at least 12
                        results parked behind a full egress while a hit of another     RA7             counted beside direct sends and 36 behind their own head;
                        stream reaches P5 in every cycle from the release (section                     req_ready low in at most one cycle for one parked result; in
                        3.2), four of them with misses of stream 13 dispatched around                  W1, the counted result within 10 cycles of the abort of stream
                        the release (C2); 24 trials of stream-15 hits parked behind                    13 leaving, at least 6 counted
                        their own slow head beside direct sends, walk dispatch on
                        their bank, or both (section 3.3, RA3); 12 trials of a
                        stream-15 result parked while the faulted head of stream 13
                        is terminated near the end of 7 cycles with rsp_ready low
                        (W1)
4   test=background     bypass stream 1 at full rate beside a miss of another stream   R3              all 1,100 stream-1 requests checked at exactly 6 cycles
                        every 50 cycles
5   test=mixed          cold misses, then 900 random requests over 16 streams with     two requests    cold misses make 24 and 4 reads; every translation matches the
                        4 KB pages and blocks of both stages, pairs on one page, AXI   of one page,    model
                        out of order at 1 to 60 cycles, 70% arready, 75% rsp_ready,    AXI out of
                        an invalidate of unchanged tables in each of three parts, 40,  order, east
                        150 and 260 cycles after the part's traffic was queued         back-pressure
6   test=faults         translation, access flag, address size and external abort      R6, AXI error,  each record and abort matches the model; older entries leave,
                        faults of both stages and of a stage-1 table address at        terminate of    younger ones hold; slow walk leaves before the abort; entry 3
                        levels 0 to 3, one leaf with two faults; resume after a fix,   an entry not    holds until its own resume, entry 5 leaves as an abort and is
                        resume without one, terminate; EXOKAY; terminate behind a      faulted or      not walked again; interrupts follow IRQ_STATUS; no fault
                        slow walk; entry 5 faulted and terminated, older entry 3       with a stale    outlives its walk slot;
                        faulting later; stale tag, unfaulted entry and ops 0 and 3     tag
                        ignored; a fault on all 8 walk slots at once, then 16 clean                    a terminate with any other tag of an entry that later
                        walks; terminates of an entry that later allocations have                      allocations have wrapped past keeps it faulted, and it then
                        wrapped past, with every other tag and then the exact one,                     leaves after a resume or aborts on the exact tag
                        16 and 32 requests apart and across tag 15 to 0
7   test=invalidate     remap of stage-1 table pages and stage-2 leaves, then two      R7, C1, RA1,    every translation after the first acceptance following the
                        invalidates with 28 slow misses parked or walking, walks       RA2,            sweep matches the new tables; STATUS busy then done; stream 2
                        whose old last read returns during and after the sweep, a      invalidate      still faulted; the first request after the sweep misses;
                        stalled stream with parked results; an invalidate with         against walks   repeated requests find no stale fill; STATUS busy until the
                        rsp_ready held low for 400 cycles; 25 busy-slot trials         and parked      translations held at issue have left; every hit and miss of
                        (section 3.1); 19 trials of an invalidate against results      results, full   section 1.5 as listed; in each busy-slot trial no record and no
                        read ahead (section 3.4); the replacement sequence of section  sets            faulted stream
                        1.5 in two rounds
8   test=core_reset     core reset with a read outstanding on each of the 8 walk       R8, R9          8 reads outstanding at the reset; first request taken in the
                        slots at 150 cycles, a register read made inside the reset,                    first cycle req_ready is high, misses and matches the new
                        tables changed across the reset; a second reset with walks                     tables; no read before it; the access is acknowledged after the
                        waiting, then an invalidate                                                    reset with the ID; registers and all 16 contexts at reset
                                                                                                       values
9   test=reg_reset      register resets early and late in a write and while idle,      register reset  access in the first clk_reg cycle afterwards acknowledged; cut
                        with hits and misses running and reg_req raised inside the                     writes take effect or not; the raised write is ignored; all
                        reset                                                                          1,500 hits checked at exactly 6 cycles
10  test=registers      reset values, field widths, read-only and unlisted addresses,  context commit  every register read as stated, every context bit read at 0 and
                        commit of one context, all 16 contexts committed twice with    against walks,  at 1; each walk sees the old or the new context; log holds 128
                        complementary random values, a context update in two halves    full syndrome   with overflow, records leave by round, LOG_CONTROL pops and
                        with walks between, IRQ_ENABLE masking and RW1C, 144 faults    log             clears overflow, a resume records again once there is room
                        into the log, SLVERR and DECERR
11  test=full_queue,    stream 3 faulted with 16 entries taken and a 17th held back,   full parking    req_stream_ready[3] low; 300 stream-5 requests accepted one a
    commit_race         bypass stream 5 at full rate; a resume drains stream 3.        queue, RA6,     cycle, each exactly 6 cycles; stream 3 drains in order, its 15
                        commit_race: a stream committed from context A to context B    context commit  parked results in consecutive cycles across the entry wrap, the
                        while 12 cold requests are in the block, the commit swept      against         first within 10 cycles of the head. commit_race: every
                        over the cycles in which they are in P1 to P5, parked owing    lookups,        translation wholly A's or wholly B's (both from the model), no
                        a stage-2 walk and being dispatched; A bypass to B two-stage   parked entries  fault record; each half gives wholly-A, wholly-B and at least
                        (63 trials, B's stage 2 maps A's IPA of even pages to          and dispatch    8 split trials
                        another page and leaves odd pages unmapped), and A two-stage
                        to B two-stage with stage-1 hits, stage-2 misses and all 8
                        walk slots busy (63 trials)
12  test=drain_rate     bypass stream 1 offered a hit in every cycle; after 200        east            drain_rate_pct at least 95 (section 4); every hit before the
                        translations rsp_ready is low for 2 cycles, and the stream     back-pressure   back-pressure and after the drain exactly 6 cycles
                        goes on for 1,000 more cycles; 100 hits once the stream has
                        drained
==  ==================  =============================================================  ==============  ===============================================================

C1 and C2 are the counterexamples of the protocol models given in section
13.2 of the beachcomber-ptw specification, and W1 is the longest wait of a
ready head that the pipeline model reaches. C1 is a translation held in the
egress across an invalidate, C2 a stream of misses whose walk dispatch takes
the replay slots of another stream's parked head, and W1 a parked head that
waits while the head of another stream is terminated.

A trial of W1 counts only when it creates the case at the ports. The
egress is fed in order of acceptance, so a result is taken as parked when a
later request of another stream leaves before it. A counted result must be
parked, no parked result of a third stream may leave during its wait,
rsp_ready must be high through the wait, and the abort of stream 13 must
leave during the wait. The wait starts as section 3.2 states. Stream 15 is
the only stream waiting once the abort has left, so the bound of section
4.2 of the interface description is also applied from that departure. The
trials beside direct sends are counted as section 3.2 states.

3.1 Invalidate against busy walk slots
--------------------------------------

The busy-slot trials of the invalidate run issue an invalidate while walk
slots wait for a pipeline slot, the AR channel, a fill or a completion. In
each trial every stream sends two cold misses in a 2 MB region of its own,
and rsp_ready is high in 70% of the cycles. The trial's pages are then
remapped and the invalidate is written. In the first trial axi_arready is
held low from before the misses until the write is acknowledged. The first
page of each stream is walked beforehand in that trial, so the stage-1
table addresses hit in the stage-2 cache and the slots wait for the AR
channel with reads of both stages. In the 24 trials that follow, the write
starts from 10 to 401 cycles after the first miss is accepted, in steps of
17 cycles, and reads are answered in 1 to 3 cycles in odd trials and in 1
to 6 cycles in even ones. A page of stream 4 has AF clear in its old
stage-1 leaf, and that read is answered 600 cycles late, so its walk is
cut by the invalidate.

The expected outcome is that of section 5.1 of the interface description.
Walks in flight at issue end without a fill, a fault or a syndrome record,
and their entries are walked again after the sweep. A trial passes when
every translation after the first acceptance that follows the sweep
matches the remapped tables, that first request misses, the log is empty,
FAULTED_STREAMS reads 0, and the trial's 32 pages, requested again, are
translated with the new tables. The ports do not show which state each
slot was in at issue, so the states reached are taken from the coverage
(section 6).

The record check was seen to fail on a bad input. With the old leaf of
stream 4 answered without delay, its fault is taken before the issue, and
from the fifth trial on the run reports the record, the faulted stream and
the stalled requests (bench run of 2026-12-22, on a copy of the bench with
that one change).

3.2 Parked heads against direct sends
-------------------------------------

Section 4.2 of the interface description bounds the wait of a parked
translation at 10 cycles when no other stream has a parked translation,
rsp_ready is high in every cycle of the wait and no sweep runs, however
busy the direct path and walk dispatch are. The wait is counted to the
edge of the transfer, from the later of the edge that writes the result
and the transfer of the previous translation of its stream. The bench
takes edge 5 after acceptance as the result edge of a hit, and it applies
the bound only when rsp_ready was high at every edge of the wait. An
abort is not timed this way, because the edge at which a terminate takes
effect is not seen at the ports.

The starve run builds the case beside direct sends in 52 trials. Hits of
streams 0, 2 and 4 fill the egress while rsp_ready is low for 12 or 16
cycles, and stream 15 (B) parks ready hits behind them. From the first
departure on, a hit of one of streams 0 to 12 and 14 reaches P5 in every
cycle for 28 cycles, so a direct send is offered in every cycle of the
wait. The trials are given in the following table.

======  ===========  ============================================  ==========================================
Trials  Stream-15    Lookup of the first stream-15 hit ends        Other traffic
        hits
======  ===========  ============================================  ==========================================
0-13    1            3 cycles before the egress has room, after    order of the hits rotated by one stream
                     12 cycles of rsp_ready low                    per trial; the first hit in the egress is
                                                                   of stream 15
14, 15  1            1 cycle before the egress has room, and in    none
                     that cycle
16-19   2 to 5       early in 12 cycles of rsp_ready low           head of stream 13 on a slow walk
20-23   2 to 5       early in 16 cycles of rsp_ready low           as above, and misses of stream 13 in the
                                                                   rest of the low period (C2)
24-51   1            as in trials 14 and 15                        order of the hits rotated as in trials
                                                                   0 to 13
======  ===========  ============================================  ==========================================

The rotation puts a hit of each other stream in P1 in the cycle in which
the stream-15 result is read, where the free-slot rule of section 5.4 of
the beachcomber-ptw specification compares the two streams. In trials 0
to 13 the wait starts at the departure of the stream-15 hit at the front
of the egress, so it is counted although the result was written while
rsp_ready was low. In trials 20 to 23 the misses are dispatched to walk
slots around the release, on the request-word port that the replay reads.

A wait counts when rsp_ready was high through it, a later request of
another stream left during it, hits were offered until the result left or
10 cycles had passed, and no parked result of a third stream left in it.
The run fails when a counted wait exceeds 10 cycles or when fewer than 12
count. In trials 0 to 15 and 24 to 51, with one stream-15 result and
nothing else waiting, the run also counts the cycles with req_ready low
from the start of the back-pressure until that result leaves. One
reservation serves one result, so the run fails when there are more than
one (design review, RA5).

The results of the starve run's wait checks are given in the following
table, from bench runs of 2026-12-22 on the frozen RTL (9273122) and on
scratch copies of it that are not kept. In the first copy the replay
arbiter never posts an egress reservation. The second holds bit 2 of the
registered stream of the replay read at 0, the mutant of section 7. For
the last row the bench's bound was set to 9 in a copy of the bench.

===============================  ========  ============  ===========================================
RTL or bench                     Counted   Longest wait  Wait checks
===============================  ========  ============  ===========================================
frozen RTL                       48 of 72  10 cycles     pass
no egress reservation            6 of 6    349 cycles    fail, from the first slow-head round
read stream bit 2 held at 0      48 of 72  12 cycles     fail, trial 8
bound of 9 in the bench          48 of 72  10 cycles     fail, trials 14, 15 and 24 to 51
===============================  ========  ============  ===========================================

On the frozen RTL the result of each of trials 0 to 13 waits 9 cycles, and
those of trials 14, 15 and 24 to 51 wait exactly 10, so the bound is met
with no margin. The slow-head rounds wait at most 8 cycles and the W1
trials at most 6 after the abort of stream 13 leaves. Without the
reservation the slow-head rounds wait 340 to 349 cycles, the first six
direct trials wait 31 cycles each, and the run stops there at its error
limit. With the mutant, the hit in P1 at the read in trial 8 is of stream
11, whose request is then counted as a free egress cycle, and the result
waits 12 cycles.

The req_ready check fails on the frozen RTL. In all 44 trials with one
stream-15 result, req_ready is low in 2 cycles. The first reservation is
posted as the egress gains room. In the cycle in which its slot reaches
P5 and takes the result, the result is still counted as held, and no
slot in P1 to P4 counts as free, so a second reservation is posted and
reaches P5 empty. It is run against a copy of the RTL in which the
arbiter posts nothing in a cycle of a hand-off: there every trial has one
cycle and the starve run passes. This is a listed miss (design review,
RA5), and the starve run fails on it alone.

3.3 Parked results behind their own head
----------------------------------------

In 24 further trials of the starve run, the head of stream 15 misses on a
stage-2 leaf answered 60 cycles late, and three hits of stream 15 park
ready behind it. Once the head has left, they wait for the replay with
rsp_ready high and nothing else waiting, so every wait is timed as
section 4.2 of the interface description states, from the departure of
the translation ahead. Around that departure, trials 0 to 7 dispatch slow
misses of streams 9, 11 and 13 to the 7 free walk slots on the request-word
port of stream 15's bank, trials 8 to 15 send hits of streams 0 to 7 in
every cycle, and trials 16 to 23 do both. The traffic starts 2 cycles
later in each trial of a group. A wait counts when the traffic was
accepted around it.

On the frozen RTL 68 of 72 waits count, and the longest is 8 cycles. With
the arbiter never posting a reservation the hit trials wait up to 42
cycles. With the request-word port given to walk dispatch whenever no
reservation is pending (the first rule of design review, RA3), single
waits grow by a cycle and the longest stays at 8. The misses are in P1 to
P3 while they are accepted, so a reservation is still posted, and the
dispatches then end before the replay read. The run therefore does not
show the case of RA3 at the ports. The pipeline model covers it (beachcomber-ptw
specification, section 13.1).

3.4 Invalidate against results read ahead
-----------------------------------------

In 19 trials of the invalidate run, rsp_ready is low while three hits of
stream 0 fill the egress and four hits of bypass stream 1 park ready
behind them, so the replay reads ahead into its hand-off queue. The pages
of both streams are then remapped and an invalidate is written. Once the
sweep steps are done, rsp_ready is high for 1 to 3 cycles and then low
for 60. In trials 0 to 2 the stream-1 hits are accepted about 35 cycles
before the write. In trials 3 to 18 they are offered from 8 cycles before
to 7 cycles after the write starts, so that in some trial one is written
in the cycle before the issue. Every translation that leaves after the
first acceptance that follows the sweep must carry the new tables.

On the frozen RTL the trials pass, and 32 stream-1 results leave before
the sweep ends, as they were read, while 44 are walked again. The check was
run against two scratch copies of the RTL. In the first the sweep ends
once the translations that were in the egress at issue have left (design
review, RA1), and trial 1 reports stream-1 results after the sweep with
the old tables. In the second the arbiter also reads in the cycle of the
issue, and the sweep waits only for what the egress and the arbiter held
at issue (RA2). It passes trials 0 to 15 and reports stream-1 results
with the old tables after the sweep in trials 16 and 17, where a result
is read in the cycle of the issue.

4 Figures
=========

The workload run prints the first two figures below, which sign-off
compares with the goals of the specification, and the drain run prints the
third.

==============================  ==================================================================
Figure                          Measured as
==============================  ==================================================================
hit_throughput_pct              translations leaving in the 1,000 cycles from 100 cycles after
                                the first sustained hit is accepted, per 100 cycles
bypass_latency_cycles           longest latency, west transfer to east transfer, of a bypass
                                request predicted to hit in both caches with nothing older
                                outstanding, in that phase
drain_rate_pct                  translations of stream 1 leaving in the 1,000 cycles from the
                                first edge at which rsp_ready is high again after 2 cycles low,
                                per 100 cycles, with a request offered in every cycle
==============================  ==================================================================

The interface description states one translation a cycle for back-to-back
hits and that nothing is lost under east back-pressure, but gives no time
to recover from it. The drain run therefore fails when drain_rate_pct is
below 95, so that a short stall of the east port may cost a few cycles but
never leaves the stream at a lower rate.

The drain run was made on two states of the RTL in the bench runs of
2026-12-22: the frozen RTL and the RTL with ptw_replay, ptw_park and
ptw_top changed for the drain. The results are given in the following
table.

==================  ==============  ============  ==================  ======
RTL                 drain_rate_pct  Translations  First 100 cycles    Result
==================  ==============  ============  ==================  ======
frozen (383ad5d)    25              252           27                  fail
drain change        99              998           98                  pass
==================  ==============  ============  ==================  ======

On the frozen RTL the parked results of the stream leave about once in
four cycles after the back-pressure, and every later request parks behind
them, so the stream stays at that rate. This is the run's case seen to
fail.

5 Limits
========

The interface description leaves some behaviour open, and the bench then
accepts every allowed outcome or does not test the case. The table lists
what is not checked.

==============================================  ==========================================================
Case                                            Treatment
==============================================  ==========================================================
replacement policy and cache contents           seen only through latency; outside the sequence of
                                                section 1.5, only in sets with at most two tags
order in which parked misses of different       not checked; misses of all streams are only required to
streams are dispatched to walk slots            finish
time from the last read of a walk to the east   not measured, since the interface gives no bound
port
round-robin order among waiting streams         not checked, only the 10-cycle wait of a single stream
wait of an abort (interface section 4.2)        not timed, since the edge at which a terminate takes effect
                                                is not seen at the ports; W1 times the result behind it
translations in the egress at an invalidate     not separated from others; all that leave before the
                                                sweep ends may carry the old or the new tables
sweep length                                    assumed to be at least the time of two register accesses,
                                                because 128 sets are cleared
==============================================  ==========================================================

6 Coverage
==========

The sign-off's coverage check counts the lines and branches of the RTL
reached by all runs together, against a bar of 90% for each, with no
exclusion. The check is part of every CI run from RTL freeze on. It
judges only when every run passes. The figures of the bench runs of
2026-12-22 are given in the following table.

==========================  ================  ========================  ====================
Runs                        RTL               Lines                     Branches
==========================  ================  ========================  ====================
11, no busy-slot trials     frozen (383ad5d)  98.7% (1,255 of 1,272)    96.1% (492 of 512)
11, busy-slot trials        frozen (383ad5d)  99.8% (1,269 of 1,272)    99.2% (508 of 512)
11, busy-slot trials        drain change      99.8% (1,276 of 1,279)    99.2% (511 of 515)
12, direct-send trials      drain change      99.8% (1,276 of 1,279)    99.2% (511 of 515)
12, read-ahead trials       frozen (9273122)  99.8% (1,289 of 1,292)    99.2% (517 of 521)
==========================  ================  ========================  ====================

The second row leaves out the drain run, which fails on the frozen RTL.
The third row is taken on the RTL of the drain change (section 4) and
leaves out the starve run, which failed there before the trials of section
3.2. Its earlier trials parked two stream-15 results while stream 13 sent
misses among hits, and on that RTL the results mostly left within 2 cycles
of the release, before any later request of another stream, so only 9 of
the required 12 counted. The fourth row is from all 12 runs, with the
trials of section 3.2, in the sign-off function run of 2026-12-22 on the
committed RTL of the drain change (bf6c765). The last row is from all 12
runs with the trials of sections 3.2 to 3.4 on the frozen RTL. In the
sign-off function run of 2026-12-22 on that RTL the starve run fails on
its req_ready check (section 3.2), so the coverage and mutant checks do
not judge. The figures of the last row, and those of section 7, come from
the same command on a copy of the bench, not kept, in which that check
prints its count and does not fail.

The points not reached are listed in the following table with their cause.

=================================================  =====================================================
Points not reached                                 Cause
=================================================  =====================================================
ptw_walk_slot, the load state's wait for a load    the parking buffer loads every reserved slot in the
                                                   next cycle, so the wait never lasts
ptw_walk_slot and ptw_walk_cache, the default      state codes that no transition produces
arm of each state machine
ptw_reset_sync, the test-mode bypass               test_mode is held low in every functional run; the
                                                   bypass is exercised by the scan shift check
=================================================  =====================================================

Before the busy-slot trials (section 3.1) the coverage also missed 16
points of ptw_walk_slot: the stale branches of the six states that wait for
a grant (lookup, stage-1 and stage-2 table read, stage-1 and stage-2 fill,
completion), the cycle of issue in those states and in the waits for a
lookup return and a completion, a lookup return to a stale slot, and the
load state's arm for a walk made stale. The trials reach all 16.

7 Mutants
=========

The sign-off's mutant check draws 30 mutants over all modules and 20 more
in control logic. In the sign-off function run of 2026-12-22 on the frozen
RTL (9273122) it does not judge, because the starve run fails with no
mutant on (section 6). With the bench copy of section 6 the runs catch 28
of the 30 (93.3%) and 18 of the 20 (90.0%), after 2 control mutants were
proved to change no output. The survivors are the same four as on the RTL
of the drain change, and they are listed in the following table. The
function run of make ci on the RTL of commit 5bc28ce gives the same
counts and the same four survivors. The sign-off's equivalence proof of
each ends undecided, so they count as survivors, and the reasons below
are reasoning, not proofs.

====  ===============================================  =======================================================
No    Mutant                                           Reason no run fails
====  ===============================================  =======================================================
1     ptw_walk_cache of stage 1, bit 1 of one set's    a victim is read only in a full set, and after a sweep
      constant inverted in the PLRU clear of the       a set is full only once fills have written all four
      sweep, so that set is cleared at another step    ways, which rewrite all three PLRU bits, so the PLRU
                                                       state that the sweep leaves never reaches a victim
92    ptw_walk_cache of stage 1, one set's compare in  as for mutant 1
      the PLRU clear of the sweep inverted, so that
      set is cleared at every step but its own
111   ptw_walk_cache of stage 1, the same compare      as for mutant 1
      inverted at its output
24    ptw_walk_slot of slot 6, bit 0 of s1_level       the value changes only in the load state, which is
      cleared while the load state waits               left only by a load that writes 0, and nothing reads
                                                       s1_level in that state
====  ===============================================  =======================================================

Mutant 4, bit 2 of the registered stream of the replay read held at 0,
survived the runs before the trials of section 3.2. It is caught by the
starve run, as section 3.2 shows. Counted from the release alone it made
trial 8 wait 11 cycles. Counted as section 4.2 of the interface description
states, that wait
began while rsp_ready was low and would not count, so the first hit in the
egress of trials 0 to 13 is of stream 15, whose departure starts the wait.
