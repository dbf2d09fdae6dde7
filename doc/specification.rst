.. ============================================================================
.. specification.rst: design, floorplan, clocking and budgets of ptw_top
.. ============================================================================

==============================
beachcomber-ptw specification
==============================

1 Design
========

beachcomber-ptw is the two-stage page-table walker of the system MMU. The
SoC carries four copies of it as one hard block, one per translation
cluster. It translates 48-bit virtual addresses of 16 streams through
stage 1 (VA to IPA) and stage 2 (IPA to PA), from 64-bit long-format
descriptors with a 4 KB granule and four levels per stage. A stage-1 walk
cache and a stage-2 walk cache of four ways and 128 sets each hold leaf
translations. Requests that miss are parked and walked, and their
translations leave in order per stream. Faults are classified, logged and
reported to the guest or the hypervisor, and a faulted stream waits for a
register command.

The block is built in ASAP7 with OpenROAD-flow-scripts. It must close at
900 MHz at SS, 0.63 V, 100 C with 5% OCV, and close hold at FF. The
planned size is about 48,000 standard cells and 22 SRAM macros as placed.
All cell counts in this document are estimates.

The block is implemented flat, as one level named ``ptw_top``. A bypass
request crosses every unit from the west edge to the east edge in six
cycles, and the walker shares the stage-2 cache with it every few cycles,
so no unit can be cut out behind registered ports without breaking that
bound. The logical hierarchy is kept through synthesis
(``SYNTH_HIERARCHICAL``), so every unit keeps its name in reports, in the
floorplan scripts and in the late ECO.

What is seen at the ports and registers is given in beachcomber-ptw
interface description. Where this document and that one differ, the
interface description holds.

2 Clocks and modes
==================

2.1 Clocks
----------

The block has two clocks, given in the following table. Only
ptw_reg_bridge crosses between them.

=========  ===========  =====  ==================  =================  ===========================================
Clock      Period (ps)  MHz    Setup uncertainty   Hold uncertainty   Domain
=========  ===========  =====  ==================  =================  ===========================================
clk_core   1,111        900    35 ps               8 ps               core logic, AXI port, interrupts
clk_reg    4,000        250    100 ps              8 ps               register port, asynchronous to clk_core
=========  ===========  =====  ==================  =================  ===========================================

2.2 Modes
---------

The block has a functional mode and a scan shift mode, as listed below.
Both modes are timed at the slow and the fast corner.

=======  ==========  ==========  =======  =========  =====================  =======================================
Mode     clk_core    clk_reg     scan_en  test_mode  Uncertainty            Constrained ports
=======  ==========  ==========  =======  =========  =====================  =======================================
func     1,111 ps    4,000 ps    0        0          by clock, section 2.1  request, translation, AXI, register, irq
shift    10,000 ps   10,000 ps   1        1          100 ps setup, 8 hold   scan_in, scan_out
=======  ==========  ==========  =======  =========  =====================  =======================================

In shift both clocks come from the tester at 100 MHz, and the flops form
8 chains of near-equal length (section 8.4).

3 Ports
=======

The ports are grouped by the neighbour they face. The TLB lies to the
west and the cluster's transaction release to the east, so requests enter
on the west edge and translations leave on the east. The AXI port faces
the interconnect on the south edge. The register port, the interrupts,
the clocks, the resets and the test ports take the north edge.

The budgets of each group are given in the following table. They are
port delays counted from the mean clock arrival at the port registers,
with a minimum of 0 ps. The port lists, formats and transfer rules are in
beachcomber-ptw interface description, sections 1 and 2.

==================  ======================  ======  ========  ===========  ============  ======
Group               Ports                   Edge    Clock     Input (ps)   Output (ps)   Mode
==================  ======================  ======  ========  ===========  ============  ======
Request             ``req_*``               west    clk_core  450          450           func
Translation         ``rsp_*``               east    clk_core  500          500           func
AXI4 read master    ``axi_*``               south   clk_core  610          610           func
Register port       ``reg_*``               north   clk_reg   2,000        2,000         func
Interrupts          ``irq_*``               north   clk_core               500           func
Clocks and resets   ``clk_*``, ``rst_*``    north   async
Test                scan_in, scan_out       north   tester    2,000        2,000         shift
==================  ======================  ======  ========  ===========  ============  ======

test_mode and scan_en are static in each mode and are held by case
analysis. Section 10.1 derives the time that each group leaves inside the
block.

4 Units
=======

The RTL is one module per file. The units below carry their first size
estimate at 12 walk slots.

================  ==================================  ============================================================  ===============
Instance          Module                              Function                                                      Cells
================  ==================================  ============================================================  ===============
u_ingress         ptw_ingress                         west skid register, per-stream parking credit and             1,500
                                                      req_stream_ready, pipeline slot arbiter
u_lookup          ptw_lookup                          control of the lookup pipeline P1 to P6                       2,000
u_s1_cache        ptw_walk_cache                      stage-1 cache, eight macro wrappers, tag compare, way         3,000
                                                      select, tree PLRU, fill and sweep
u_s2_cache        ptw_walk_cache                      stage-2 cache, as u_s1_cache, with the parity bit written     3,000
u_context         ptw_context                         16 stream contexts and shadow registers in flops,             5,000
                                                      commands, register map on the core side
u_reg_bridge      ptw_reg_bridge                      register port on clk_reg and the crossing into clk_core       800
u_walker          ptw_walker, ptw_walk_slot           WALK_SLOTS slots, descriptor decode, next address,            3,000 + 1,000
                                                      stage-2 lookups, fills and completions                        per slot
u_axi_read        ptw_axi_read                        AR issue arbiter and output register, R capture by ID         1,200
u_fault           ptw_fault                           fault classifier, syndrome log, interrupt status              2,500
u_park            ptw_park                            parking queues, stall, resume and terminate                   6,000
u_replay          ptw_replay                          16-way in-order replay arbiter                                1,500
u_egress          ptw_egress                          east output register and skid, merge of direct and            800
                                                      replayed results
(wrappers)        ptw_sram_1p, ptw_sram_2p,           fakeram7_128x64, fakeregfile_128x64, ICGx1, two-flop
                  ptw_clock_gate, ptw_sync,           synchronizer and reset synchronizer behind wrappers
                  ptw_reset_sync
================  ==================================  ============================================================  ===============

ptw_top holds only instances and wiring. The reset synchronizers are
u_core_reset_sync and u_reg_reset_sync.

The units were estimated at about 42,300 cells at 12 slots, with about
5,000 to 7,000 more from the flow (hold buffers on the macro inputs and
scan paths, the clock tree and tie cells). Any WALK_SLOTS from 8 to 16 is
accepted, and it is chosen so that the placed and repaired count comes
nearest to 48,000 (design review, R11). The first synthesis gave 64,731
cells at 12 slots and 56,367 at 8 (run 002), so WALK_SLOTS is 8. The
frozen RTL synthesizes to 55,541 cells, and the flow adds about 13,800,
9,587 of them hold buffers, for 69,296 cells after routing (run 007).

5 Lookup pipeline
=================

5.1 Stages
----------

Every lookup uses the same six stages, whether stage 1 is bypassed or
not, so the stage-2 macros are read in the same stage by every request
and walker lookup, and the two never collide. Edges are counted from the
edge that transfers the request on the west port (edge 0), which also
loads the P1 register. The stages are given in the following table.

=======  ===============  ==================================================================================
Stage    Ends at edge     Work
=======  ===============  ==================================================================================
P1       1                context read by stream ID, parking entry and tag, slot grant, stage-1 set index
                          and macro enables
P2       2                stage-1 macro read, four tag compares, way select to the IPA (the VA when stage 1
                          is bypassed)
P3       3                stage-2 set index and macro enables
P4       4                stage-2 macro read, four tag compares, way select to the PA
P5       5                attributes and fault status, order check, direct send or park
P6       6                egress register drives the east port
=======  ===============  ==================================================================================

5.2 Six-cycle latency
---------------------

The request is on the west pins in the cycle that ends at edge 0. P1 to
P5 each take one cycle and end at edges 1 to 5, and edge 5 loads the
egress register. The translation is then on the east pins in the cycle
that ends at edge 6, and it is transferred on edge 6 when rsp_ready is
high. The west pin to east pin latency is therefore exactly six cycles,
which is the bound. No register can be added anywhere on this path, so
the late parity check must fit inside P4 (section 12).

The latency is six cycles when both caches hit (or stage 1 is bypassed
and stage 2 hits), the stream has no older request in the block and
rsp_ready has been high for long enough that no other translation waits
in the egress register or skid when the request reaches it on edge 5,
apart from one that leaves on that edge. Back-to-back hits of one stream
each take six cycles, and the block then sends one translation a cycle.

5.3 Slot reservation
--------------------

An accepted request never waits for a pipeline slot. Every internal user
posts its request two cycles ahead of the slot it takes. These users are
a cache fill, a walker stage-2 lookup, a walk completion, a re-walk after
resume or invalidate, an invalidate sweep step and an egress slot for the
replay arbiter. req_ready is a register output, so it is computed in the
cycle of the post and is low in the next cycle, in which a transfer would
otherwise claim the reserved slot. The replay arbiter's post wins over
every other user's, so its reservation is granted in the cycle in which
it is posted and its slot is in P1 two cycles later. Once in the pipeline
a slot moves one stage a cycle and never stalls.

A request of a stream is transferred only while that stream's
req_stream_ready bit is high, so every accepted request has a parking
entry and never waits in P1. With no fills and no walks every slot goes
to a new request, which gives one translation per cycle.

5.4 Direct send and egress
--------------------------

In P5 a request is sent direct when its entry is its stream's order head
and the egress skid has room. An entry's place in its stream's order is
released when it is handed to the egress, and its parking entry when it
leaves on the east port, so back-to-back translations of one stream all
go direct (design review, R1). The egress is an output register and a
two-entry skid, and rsp_ready steers only those. A walker lookup returns
its result from P5 to its walk slot instead of the east port.

Parked results reach the egress through the replay arbiter of section
7.2, which may hand one result to the egress in every cycle that no
direct send takes. The direct path has priority at the egress, so the
arbiter reserves egress slots through the slot arbiter of section 5.3.
In every cycle it compares the results that it holds or reads with the
egress cycles already known to be free, and it posts a reservation while
the results are more. A slot counts as free when it cannot send direct.
That is a slot with no request or completion, a reserved slot, or a
request of a stream that has a result in the arbiter or one ready for it
to read, because such a request cannot pass that result. The two sides
of the comparison are given in the following table.

==================  ===================================================================
Side                Counted
==================  ===================================================================
results             those in the read register and the hand-off queue, and one more
                    when the arbiter has a result to read and room for it
free egress cycles  the free slots in P1 to P3, the free slot in P4 when a result is
                    already held, the free slot in P5 when the hand-off queue holds a
                    result, and a reservation granted in the cycle before
==================  ===================================================================

A result read in a cycle reaches the hand-off queue two cycles later, so
the slot then in P4 reaches P5 too early for it. A reservation is counted
by its grant in the cycle after the grant, and from P1 on as a free slot,
so it is never counted twice. A free slot in P5 takes the oldest result
of the hand-off queue in the same cycle, while that result is still
counted among the results, so the slot is counted on the free side too
(design review, RA5). The comparison uses the registered summary
of section 7.2, and nothing is added to the read path of section 10.3.
Parked results are therefore never starved by a stream of hits, and a
stream parked behind a short stall is not cut off by reservations
against its own requests. The bound on a waiting result is given in
beachcomber-ptw interface description, section 4.2.

5.5 Parking macro ports
-----------------------

Each port of each parking macro has one user per cycle by construction.
Both write ports are written only in P5, by park writes and by walk
completions, which travel in a slot of their own. The read port of the
request words is shared by the replay arbiter and walk dispatch. A replay
read goes first when the arbiter holds no result, or when the reserved
slots between their grant and P3 outnumber the results that it holds.
Otherwise walk dispatch goes first. A dispatch that loses waits one cycle
and then goes first, and no new dispatch is picked in the cycle of the
conflict. A lone result therefore never waits for walk dispatch, and a
dispatch read waits at most one cycle. The result words are read at the
same address, by every replay read and by the dispatch of a request that
waits for a stage-2 walk, whose IPA is kept in its result word.

6 Memories
==========

6.1 Macros
----------

The 22 macros are listed below. fakeram7_128x64 (16.72 x 21.6 um,
361.2 um2) is single-port and fakeregfile_128x64 (8.36 x 33.6 um,
280.9 um2) has one read and one write port. All pins of both lie on the
left edge on M4. Neither kit model is usable, so the project keeps its
own behavioural models with the LEF's pin names.

================================  ======  ===================  ==============================================
Instances                         Count   Macro                Word
================================  ======  ===================  ==============================================
u_s1_cache u_tag0 to u_tag3       4       fakeram7_128x64      valid, VMID, ASID, VA[47:19]
u_s1_cache u_data0 to u_data3     4       fakeram7_128x64      IPA[47:12], stage-1 attributes
u_s2_cache u_tag0 to u_tag3       4       fakeram7_128x64      valid, VMID, IPA[47:19], even parity in bit 63
u_s2_cache u_data0 to u_data3     4       fakeram7_128x64      PA[47:12], stage-2 attributes
u_fault u_log_lo, u_log_hi        2       fakeram7_128x64      syndrome record bits 63:0 and 127:64
u_park u_req_bank0, u_req_bank1   2       fakeregfile_128x64   request word (req_data)
u_park u_rsp_bank0, u_rsp_bank1   2       fakeregfile_128x64   result word, or the IPA during a stage-2 walk
================================  ======  ===================  ==============================================

The macros take 18 x 361.2 + 4 x 280.9 = 7,624 um2. Inside each wrapper
the macro instance is u_macro.

6.2 Caches
----------

The set index is address bits [18:12], and each way keeps its tag and its
data in macros of their own. Both caches hold 4 KB leaf translations of
their stage, and a block descriptor is cached as the 4 KB page that was
asked for. The stage-2 cache serves the final IPA and every stage-1 table
address. The macros have no write mask, so every fill writes whole words.

Bit 63 of each stage-2 tag word is even parity over tag bits [62:0] and
the 64-bit data word of the same way, so the 128 bits of an entry XOR to
0. It is written on every fill and is never read in the frozen design.

6.3 Parking and log
-------------------

The parking macros form two banks, selected by stream_id[3]. The row is
{stream_id[2:0], entry[3:0]}, so each bank holds 16 entries for each of 8
streams. One macro of a bank holds the request words and the other the
result words. The two-port macros' write mask is tied on. The syndrome
log holds 128 records of 128 bits, split over its two macros.

7 Walks, parking, order and faults
==================================

7.1 Walks
---------

A request that misses is parked and later dispatched to a free walk slot.
The slot fetches the stage-1 descriptors and first translates each
stage-1 table address, the base included, by a stage-2 lookup through the
pipeline. On a stage-2 miss the slot walks stage 2 itself, so a full miss
costs at most 4 + 4 x 4 + 4 = 24 reads. The reads of one walk are made
one at a time, and axi_arid names the slot. Completed walks fill the
caches and write the result word of their parking entry. Several walks
of one stream may be in flight and complete in any order.

A lookup copies its stream's context in P1, and a walk copies it when it
is dispatched. Software writes the five shadow registers and then commits
them, which copies all of them into the named context in one clk_core
cycle, so a walk never sees a base made of two register writes.

A stage-1 result or bypass taken under one context must never meet a
stage-2 walk under another, so each translation comes wholly from the
old or wholly from the new context. ptw_context tells the parking buffer
one cycle ahead on which edge a commit takes effect and for which stream,
and the parking buffer keeps the commits of the last three edges. Three
rules then turn a stage-2 walk that would mix two contexts into a full
walk, which runs under the context copied at its dispatch:

* An entry parked owing only a stage-2 walk owes a full walk from the
  edge on which a commit of its stream takes effect.
* A request whose stage-2 lookup misses, and whose P1 copy was made
  before a commit of its stream that takes effect on any edge up to the
  one that ends its P5, is parked owing a full walk.
* Dispatch picks an entry from the entry states of the cycle before the
  pick, and the walker copies the context on the edge after the pick's
  own edge (two edges after it when the dispatch read waits a cycle,
  section 5.5). A dispatch of a stage-2-only walk whose context copy
  follows a commit of its stream on one of the two edges before that
  copy (three when the dispatch read waits) loads a full walk.

A commit that takes effect on the edge of the copy or later does not
change a walk, which keeps the context that it copied.

A fill must never leave two valid copies of one tag in a set. A walker
lookup that misses waits for any other slot that walks the same {VMID,
IPA page}, and for a recent fill of the page, and then looks up again. A
slot counts as walking the page from the cycle in which its own lookup's
miss returns to it, the cycle before it enters the walk, so stage-2
walks of one {VMID, IPA page} are merged however close together they
start. A recent fill is one of the last four fills of the stage-2 cache,
and it makes a lookup wait only while the walk has not yet waited for
that page. Every fill also reads its set first, and it writes the way
that already holds a valid equal tag, else the lowest invalid way, else
the way that the tree PLRU names. RTL assertions check after every fill
that no set holds two valid equal tags.

7.2 Parking and order
---------------------

Every accepted request takes one of its stream's 16 parking entries in P1
and frees it when it leaves on the east port. The k-th request of a
stream since the core reset takes entry k mod 16 with allocation tag
(k div 16) mod 16. req_stream_ready has a bit per stream that is high
while the stream has a free entry, so a stream whose entries are all
taken stops only itself, and req_ready is never lowered for it.

A request that is not sent direct in P5 is written into its entry.
Parked results leave in order per stream through the 16-way replay
arbiter, and waiting streams are served round-robin. Each walk carries
its entry number and allocation tag, and a completion whose entry has
since been freed is dropped.

The replay arbiter reads results ahead of their hand-off to the egress.
Each stream keeps a replay pointer beside its order head, at the next
entry to read, and the entries from the head up to the pointer have
been read and wait in the arbiter. A read moves the pointer and a
hand-off moves the head. A direct send happens only when no result of
its stream waits in the arbiter, and it moves both.

The arbiter picks round-robin among the streams whose entry at the
pointer holds a result, from a summary registered in the cycle before.
A stream read in that cycle has already moved its pointer, while the
summary still describes the entry just read. For that stream the
arbiter reads the entry at the moved pointer, one past the entry that
the summary shows, when the summary marks that entry as done. An abort
there is not done, so it waits one cycle and is read once the summary
has caught up. A stream whose results are all parked therefore reads
one entry per cycle.

A read result moves from the read register to the tail of the two-entry
hand-off queue, and only the oldest result in the queue is offered to
the egress, so results are handed off in the order in which they were
read. The read register and the queue hold at most two results at the
start of a cycle. The arbiter reads another when it holds fewer, or when
it holds two and the egress is sure to take one in the same cycle. The
egress is sure to take one when it has room and the P5 slot is not at
its stream's order head, since only a slot there can send direct.

From the cycle in which an invalidate is issued until its sweep ends the
arbiter reads nothing, because the summary registered on the edge of the
issue still shows results that the issue marks as owing a walk. The
results already read at issue are marked like every other parked result,
but they leave as they are. Hand-offs go on during the sweep, except in
the cycle of the issue, and a hand-off empties its entry, which clears
the mark. The sweep ends only after these results have left on the east
port (section 7.4), and no walk is dispatched before then, so none of
them is walked again.

7.3 Faults
----------

The fault classifier reports stage, level and type (translation, access
flag, address size, external abort), and whether a stage-2 fault was
taken on a stage-1 table address. Stage-1 faults go to the guest
(irq_guest). Stage-2 faults, including those taken during a stage-1 walk,
go to the hypervisor (irq_hyp). A fault writes a 128-bit syndrome record
while the log holds fewer than 128 records, and it stalls its stream at
the faulted entry. Older entries of the stream still leave, and younger
ones hold.

A resume walks the stream's faulted entries again, except those marked for
abort. A terminate names the
entry and the allocation tag from the syndrome record. It marks that
entry for abort only when it is faulted and still holds that tag, and the
entry then leaves as an abort when it becomes the stream's head. A
terminate with a stale tag is ignored, so it never aborts a request other
than the one that was judged. When the log is full the record is
dropped, the overflow bit is set and the stream still stalls.

7.4 Invalidate
--------------

A register command invalidates both caches by a sweep of all 128 sets.
From its issue until the sweep ends, no request is accepted, no walk is
dispatched, no parked result is read by the replay arbiter, every lookup
is treated as a miss (lookups already in the pipeline included) and no
fill is made. A walk in flight at issue finishes the read that it has
outstanding and makes no further read, fill or fault record, and its
entry is walked again after the sweep.
Every parked result that was computed before issue and not yet read by
the replay arbiter is walked again instead of being sent. The sweep ends
only when every translation that was in the egress register, the skid,
the replay read register or the hand-off queue at issue has left on the
east port. A sweep step
writes one set of every tag macro, so a sweep takes at least 128 core
cycles. A second invalidate during a sweep restarts it.

7.5 Core reset
--------------

A core reset drops every request, walk, parked result and syndrome record
and clears the contexts. The cache macros keep their contents through a
reset and hold random data after power-up, so the block sweeps both
caches after every core reset. req_ready stays low until that sweep ends,
and the first request after it misses. The outcome of each reset alone is
given in beachcomber-ptw interface description, section 5.

8 Clocks, resets and scan
=========================

8.1 Clock crossing
------------------

Only ptw_reg_bridge crosses between clk_reg and clk_core. It uses a
four-phase request and acknowledge through two-flop synchronizers
(ptw_sync), and the address and data are held stable across the crossing.
Crossings and asynchronous inputs are bounded by a maximum delay of
1,111 ps.

8.2 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
reset synchronizer of its own domain (ptw_reset_sync). The logic then
uses it synchronously, because no ASAP7 scan flop has an asynchronous
reset. Each clock must run for at least 4 cycles while its reset is
asserted. While a domain is in reset its ports accept nothing.
rst_core_n is also the reset of the AXI port, so the interconnect drops
the port's outstanding reads with it.

8.3 Clock gates
---------------

Every register group with a common enable (a context, a walk slot, a
parking queue) is clocked through ptw_clock_gate, which wraps ICGx1.
Every gate's enable includes the synchronized reset of its domain, so a
gated group sees clock edges during reset and leaves it in a known state
(design review, R9). The test enable of every gate is driven from
scan_en, so gated groups shift.

8.4 Scan
--------

The flow replaces the flops by scan flops and stitches them into 8
chains of near-equal length, so scan_out reads 0 in the RTL. Flops of
clk_reg join a chain behind a lockup latch. The first stage of every
synchronizer stays out of the chains, and no chain ends on one. The
spare flops of section 15.4 are stitched like any other flop.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a rectangle twice as wide east-west as it is tall, with a
starting utilization of 52%. Both are fixed at RTL freeze, when the core
area is recomputed and frozen as

   core area = (synthesized cell area + 0.073 um2 per scan flop + tap
   cells + 7,624 um2 of macros) / 0.52

The term of 0.073 um2 is the area of SDFHx1 over DFFHQNx1 (0.3645 against
0.2916 um2). The frozen figures are given in the following table. The
tap count is the platform's rule of one tap every 100 um along a row,
an endcap at both ends and one on each side of a macro in every row
that it cuts (design review, R13).

=================================  ===============================
Term                               Frozen value
=================================  ===============================
synthesized cells                  6,763.9 um2
scan swap                          8,298 flops x 0.073 = 605.8 um2
taps (estimate)                    5,844 x 0.0292 = 170.4 um2
macros                             7,624.3 um2
core area at 52%                   29,131.6 um2
core                               242.460 x 120.150 um
die, 1.08 um margin                244.620 x 122.310 um
=================================  ===============================

The core height is a whole number of 0.27 um rows, and the die is
exactly twice as wide as it is tall.

9.2 Pins
--------

The pins per edge follow from the port list, as shown below.

======  ======  ==========================================================
Edge    Pins    Groups
======  ======  ==========================================================
west    82      request
east    82      translation
south   147     AXI4 read master, within x 60 to 180 um
north   99      register port (west of the middle), interrupts, clocks,
                resets, test
======  ======  ==========================================================

9.3 Macro placement
-------------------

Macros are placed from the data flow. The positions below are first
estimates in um from the south-west corner of the core.

==============================================  ===================================  ================================
Object                                          Place                                Orientation
==============================================  ===================================  ================================
stage-1 tag and data columns, 4 macros each     x 50 and x 86, y 28 to 114           tag MY (pins east), data R0
                                                                                     (pins west)
stage-2 tag and data columns, 4 macros each     x 105 and x 141, y 28 to 114         tag MY, data R0
parking macros, two columns of two              x 168 and x 196, y 40 to 107         left MY, right R0
syndrome log macros                             north-west corner                    pins face each other
request pins, contexts, ingress                 west edge and west region
translation pins, egress                        east edge and east region
AXI pins, walker                                south edge, x 60 to 180, and the
                                                whole south band (y 0 to 28,
                                                widening to y 38 under and east
                                                of the parking macros)
register port, interrupts, clocks, test         north edge, register port west
                                                of the middle
==============================================  ===================================  ================================

Each cache is two macro columns whose pins face a channel of about
19.3 um, and the compare and way-select logic sits in that channel. The
stage-2 columns straddle the west-east centre line, so the bypass path
runs straight from the west pins to the east pins. The walker takes the
whole south band, so its region stays at or below 60% density after
global placement (design review, R12). The stage-2 channel is held below
60% density to leave room for the late change. The four ways of a column
stand 2.16 um apart, one period of the M4 pin tracks, because a read-data
pin at the bottom edge of a way could not be reached beside the way
below it when the two abutted (run 007). The columns therefore reach
6.5 um further south than the table shows.

9.4 Crossing the macro columns
------------------------------

The macros block M1 to M4, and M5 and M7 run north-south, so west-east
signals cross the columns on M6. A column of four macros is 86.4 um tall,
which holds 1,350 M6 tracks at the 64 nm pitch. M6 supply strap pairs of
0.288 um every 5.4 um, as in the kit's stock grid, block about 12 tracks
each, or about 190 over a column, which leaves about 1,160. The router's
layer adjustment of 25% then leaves about 870 usable tracks, against an
estimated 150 to 450 nets that cross.

9.5 Routing and supply
----------------------

Signal routing uses M2 to M7. M8 and M9 carry the supply mesh and the
block's supply pins. M5 and M6 straps feed the rows and each macro's M4
supply pins. M6 and M8 both run east-west, so M7 strap pairs about
0.544 um wide, every 10.8 um, join M6 to M8 (design review, R10). The
vias between the strap layers use the cut pitches that the kit's rules
require.

10 Timing budgets
=================

10.1 Ports
----------

Every port is registered at the block edge, so each budget covers one
port register and its wire and buffer to the pin. The exceptions are
axi_arready and rsp_ready, which steer only their output register and
skid, so that a transfer is never repeated (design review, R14). The time
left inside the block is the period less the port delay, the setup
uncertainty, and the register's setup (about 25 ps) for an input or its
clock-to-output (about 60 ps) for an output. The register figures are
those of SDFHx1 in LVT at SS, and OCV derates and the port register's
offset from the mean clock arrival come out of what is left. The results
are given in the following table.

======================================  ===========  ===========  ==============  ==========  ==========
Path                                    Period (ps)  Delay (ps)   Uncertainty     Register    Left (ps)
======================================  ===========  ===========  ==============  ==========  ==========
req_valid, req_data to register         1,111        450          35              25          601
req_ready, req_stream_ready to pin      1,111        450          35              60          566
rsp_ready to output register            1,111        500          35              25          551
rsp_valid, rsp_data to pin              1,111        500          35              60          516
axi inputs to register                  1,111        610          35              25          441
axi outputs to pin                      1,111        610          35              60          406
irq_guest, irq_hyp to pin               1,111        500          35              60          516
reg inputs to register                  4,000        2,000        100             25          1,875
reg_ack, reg_rdata to pin               4,000        2,000        100             60          1,840
scan_in to first flop (shift)           10,000       2,000        100             25          7,875
last flop to scan_out (shift)           10,000       2,000        100             60          7,840
======================================  ===========  ===========  ==============  ==========  ==========

The AXI port leaves the least, about 400 ps, and its wires run from the
south edge into the walker band. rsp_ready spends its 551 ps on the
fan-out to the 80-bit output register and skid.

10.2 Stage-2 read in P4
-----------------------

The stage-2 read in P4 is the critical stage of the bypass path, since
512 bits from eight macros meet at one tag compare and way select. The
stage-2 tag is 37 bits (VMID and IPA[47:19]) and the valid bit. The macro
model is typical-only, and sign-off derates it by 10%, so the macro
figures and everything derived from them in the following table are
estimates.

==================================================  ==========
Item                                                ps
==================================================  ==========
clock period                                        1,111
setup uncertainty                                   -35
macro clock to output (218 typical x 1.1)           -240
skew between macro clock pins and the P4 register   -30
wire from the macro pins into the channel           -20
four tag compares, about 5 levels                   -150
hit fan-out and 4:1 select of the 46-bit data       -130
5% OCV on logic and wire                            -15
P4 register setup                                   -25
kept for the parity check                           -150
left                                                316
==================================================  ==========

P4 must keep at least 150 ps of setup slack at SS in the frozen design,
for the parity check of section 12. The stage-1 read in P2 has the same
structure with a 53-bit tag (VMID, ASID and VA[47:19]) and needs no
reserve.

10.3 Other critical paths
-------------------------

The other critical paths are the walker loop (descriptor return, decode,
next address, stage-2 lookup request, AR issue) and the replay arbiter
from the head state to the read address of the parking macros. The
macros' clock pins are joined to the register tree after clock tree
synthesis. The macros need 50 ps of hold at every corner in their model,
so every macro input gets about that much hold buffering (estimate).

11 Sign-off
===========

11.1 Command and limits
-----------------------

The one level is ptw_top, checked by ``signoff run
signoff/ptw_top.toml``. Its limits fix the kit, a cell ceiling of twice
the planned size, the clocks and uncertainties by mode, the port budgets
by prefix in func and for scan in shift, a 1,111 ps bound on crossings
and asynchronous inputs, 3% static IR drop per rail at 1.5 mW per active
macro, signal routing up to M7, and two goals from the testbench.

The workload run of the testbench prints the two figures below, which
sign-off holds to its goals.

=======================  ==========================================================  ========
Figure                   Meaning                                                     Goal
=======================  ==========================================================  ========
hit_throughput_pct       translations per 100 cycles in a window with both caches    >= 100
                         hitting
bypass_latency_cycles    longest west-to-east latency of a bypass stream with a      <= 6
                         stage-2 hit and no contention
=======================  ==========================================================  ========

11.2 Own checks
---------------

The project's own scripts measure the targets that the command does not,
as listed below.

=========================  =====================================================================
Target                     Limit
=========================  =====================================================================
utilization                52% at the start of placement
outline                    2:1, east-west to north-south
clock tree                 skew and insertion delay, reported
SLVT share                 at most 28% of cells, LVT unrestricted
scan chains                8 chains, shifted end to end in simulation
reset                      four-state simulation (Icarus), no control output unknown after reset
spare cells                every island complete, tied, open and held, its flops on the chains,
                           an island within 30 um of every placed cell (section 15.5)
=========================  =====================================================================

12 Late change
==============

12.1 Preparation
----------------

After closure one late change is expected. It checks the stage-2 parity
bit on every lookup, treats a mismatch as a miss, and counts mismatches
in a register readable through the register port. It lands as an ECO
beside the stage-2 macros, on the bypass path, and keeps the outline,
the pins, the six-cycle bound and every limit.

The frozen design is prepared for it in four ways:

* The parity bit is written from the first RTL (section 6.2).
* Register 0x03 (PARITY_ERRORS) is reserved and reads 0.
* P4 keeps at least 150 ps of setup slack at SS (section 10.2).
* The stage-2 channel is held below 60% density (section 9.3).

The frozen RTL and scripts stay as they are, so that make rebuilds the
frozen database. The RTL change is a patch in eco/ that make applies to
a copy, and the ECO is a script on the routed database with a sign-off
configuration of its own, with the same limits and a [frozen] table.
What the patched block does at its ports and registers is given in
beachcomber-ptw interface description, section 7.

12.2 Check in P4
----------------

The check is a unit of its own, ptw_parity_check, placed inside the
stage-2 cache as u_s2_cache.g_parity.u_parity. It takes the eight read
words of the macros, the four way matches and the frozen hit term
(compare_lookup and any way match), and returns the hit that loads the
P4 result register. It holds one 128-input XOR tree per way, 4 x 127
XOR2 cells or about 67 um2, which is about 4% of the 1,666 um2 of the
stage-2 channel. A way fails when its tree gives 1. The hit is the
frozen hit term with every failing matching way taken out::

    hit = compare_lookup and any(match) and not any(match and fail)

The data select and the PLRU update are left as they are. The data is
not used when the hit is low, and the PLRU is touched only on a hit, so
neither needs the parity.

A tree is 7 levels of XOR2 and XNOR2, about 205 ps at SS, and runs
beside the tag compare (about 150 ps). The qualification adds two
gates, so the hit bit reaches its register about 250 ps after the macro
data, against about 190 ps in the frozen design. The way select of the
46-bit data takes about 280 ps, so the hit bit still arrives before the
data and the slack of P4 is not expected to fall (estimate). The trees
add one gate input to each of the 512 macro read-data nets, which slows
those nets a little. No register is added on the hit path. The
figures of the unit come from a Yosys synthesis of the unit alone,
mapped at 1,111 ps to the kit's LVT and RVT cells and timed at SS
without wires: 9 levels and 251 ps from a read-data bit to the hit.

The fill unit keeps the frozen way choice. A fill read compares tags
without the parity, so a refill writes the way that holds its valid
equal tag, and the failing entry is replaced in place (design review,
S5). A flip in a compared tag bit leaves an entry that matches no
lookup of its old address, so it is neither hit nor counted until a
lookup of the flipped tag finds it.

12.3 Mismatch counter
---------------------

A lookup with at least one failing matching way loads a mismatch flag at
the end of P4, inside ptw_parity_check, so that the counter is kept off
the hit path. The flag leaves the stage-2 cache on a new port,
parity_error, and feeds ptw_parity_counter (u_parity_errors) at the top
level. The counter adds one for every stage-2 lookup that sets the flag,
whether a request or a walk made the lookup, and also when an invalidate
cancels that lookup afterwards. The walk that follows a request's miss
looks up the same page again, and once more when the page is one of the
last four stage-2 fills, so one flipped bit adds one for each lookup
that finds it before the entry is refilled, typically two (the request's
lookup and the first lookup of the walk that follows it).

The counter is 16 bits wide, saturates at 0xFFFF, is clocked through a
clock gate of its own enabled by a counted lookup, and is cleared by the
synchronized core reset. A lookup adds one however many of its ways
fail.

The read of 0x03 is formed in ptw_parity_counter, between the register
file and the register bridge. The frozen register file answers 0 at
0x03, so the counter ORs its count into the answer when the access
address is 0x03 and passes every other answer unchanged. The bridge
takes the answer into its clk_core read-data register, which holds it
until the request falls, so the crossing into clk_reg is the frozen
one.

12.4 ECO size
-------------

The change adds cells and removes none. The flow's synthesis of the
patched RTL (run 019) gives 515 cells (508 of them XOR2 and XNOR2,
86.8 um2) in ptw_parity_check and 145 cells (16 flip-flops among them,
15.8 um2) in ptw_parity_counter, about 103 um2 in all. With the
lockup latches and buffers of the splice, the layout adds 718 cells
(run 019). The splice points in the frozen netlist and the nets that
the ECO re-points are given in the description of the ECO that is kept with its patches.

In the layout the parity check and the counter's flops stand in the
stage-2 channel, beside the macros they read, and the read of 0x03
stands beside the register bridge and the register file, between which
it lies, so that only the 16 count bits and the address decode cross
the die (run 019). The change's 17 flops join all eight scan chains, one
to three to a chain.

13 Protocol models
==================

13.1 Models and results
-----------------------

The ordering, stall and replay rules of the parking buffer are checked
by two Murphi models, run by ``make model`` with Rumur 2025.02.02 (the
generated C compiled with -O2 -mcx16, four threads). Both pass with the
rules stated in this document. The models and their sizes are given in
the following table, with the figures of the make model run of
2026-12-22. The message model takes about five minutes, the limit for a
model run, so any growth of it must be paid for by a cut elsewhere.

======================  ==================================================  ==========  =======
Model                   Size                                                States      Time
======================  ==================================================  ==========  =======
formal/ptw_messages.m   2 streams of 3 entries, 2 walk slots, 1 result      4,088,245   301 s
                        read at a time
formal/ptw_pipeline.m   1 stream of 3 entries, 1 walk slot, hits and walk   2,340,578   228 s
                        dispatches of other streams
======================  ==================================================  ==========  =======

The message model covers accept, park, walk done, fault, resume,
terminate, replay read, hand-off, invalidate and leave, and treats a
message that a state does not expect as an error. It checks ownership of
entries and walk slots, that no parked result predates the last
invalidate, that a result read before an invalidate leaves before its
sweep ends and is never walked, per-stream order, and that every request
can always leave.

The pipeline model runs P1 to P5, the parking state, walk dispatch, the
replay arbiter, the hand-off queue, the egress and the invalidate sweep
cycle by cycle, with the rules of sections 5.3 to 5.5, 7.2 and 7.4 as
stated. It holds the replay pointer, the summaries registered a cycle
ahead with the entry after the pointer, the third read, the count of
free egress cycles and the order on the request-word port. It checks one
access per macro port per cycle, no loss or duplication in the hand-off
queue and the egress, east order, that every read finds a result and the
abort flag of its own entry at the pointer, that no result read before
an invalidate leaves after its sweep, and the wait bound of beachcomber-
ptw interface description, section 4.2, which it reaches.

Faults were seeded one at a time. Seven in the rules before the
read-ahead and two in the first read-ahead rule each made a check of the
earlier models fail. The faults seeded into the present models and the
check that failed are given in the following table.

==========  ====================================================  ==========================================================
Model       Fault seeded                                          Check that failed
==========  ====================================================  ==========================================================
pipeline    a replay read goes ahead of dispatch only for         a lone head waits past the bound
            reserved slots, also with no result in hand
pipeline    no egress reservation is posted                       a lone head waits past the bound
pipeline    a stream read in the cycle before is picked from the  a replay read finds no result at the pointer
            summary of its read entry
pipeline    the third read is made beside a possible direct send  a read result arrives with the hand-off queue full
pipeline    a hand-off is made beside a direct send               two results enter the egress in one cycle
pipeline    the hand-off takes the newest queued result           none
pipeline    the sweep ends with results in the hand-off queue     none
messages    the sweep ends with results read before the issue     a result read before an invalidate is walked while the
            still held                                            replay holds it
messages    results are read during the sweep                     none
==========  ====================================================  ==========================================================

Three seeded faults change nothing that the models can see. The hand-off
queue of the pipeline model holds stream numbers, and with one stream the
order within it is not visible (section 13.3). During a sweep no result
is sent direct, so a result in the hand-off queue is taken as soon as the
egress has room, and the egress is not empty while the queue holds one.
The end of the sweep therefore never meets a held result, in the model
or in the RTL. In the message model an invalidate turns every parked
result that was not read back into a walk, and no walk completes before
the sweep ends, so nothing but an abort can be read during the sweep.

13.2 Rules decided by the models
--------------------------------

The message model found that a hit waiting in the egress under
back-pressure could leave after the end of an invalidate sweep with a
translation from the old tables. The sweep therefore ends only after
such translations have left. The pipeline model found that walk
dispatch could take the request-word read port in the cycles that a
stream's reserved replay needed, so a ready head waited 13 cycles, and
without bound under a steady stream of misses. A replay read for
reserved slots therefore goes ahead of dispatch. The models also fixed
these readings: a walk in flight at an invalidate writes nothing when it
completes, an entry marked for abort is no longer faulted, and a
stream's order place is released when its result is handed to the
egress. By reasoning alone, a terminate built from a record logged
before the stream's last resume can name a reallocated entry, so the
interface description requires terminates to come from newer records.

When the replay was made to read ahead, the first launch rule of the
pipeline model let a replayed result meet a direct send in the egress.
The request in P5 was sent direct, so the request behind it reached its
order head one cycle later and was sent direct beside the result
launched for that cycle. In the RTL a result read ahead therefore waits
in the hand-off queue, and only a cycle without a direct send hands it
over.

With the read-ahead rules as stated, a read went ahead of dispatch only
while reserved slots outnumbered the results in hand. With free slots in
P1 to P4 no reservation is posted, so a lone result lost the port to
every dispatch read of its bank, and the pipeline model finds it past
the bound with dispatches in every cycle. A read with no result in hand
therefore goes first (section 5.5). The count of free egress cycles also
took the slot in P4 for a result not yet read and counted a granted slot
twice in the cycle in which it entered P1. Each could post a reservation
a cycle late. Both are corrected in section 5.4, and the model gives the
same worst wait with either count. That worst wait of 10 cycles is the 9
cycles of a reservation posted from the registered summary, and one more
while the egress skid still holds translations from an earlier
back-pressure, which the direct sends keep in place. The counterexamples
found before the read-ahead are bench scenarios, listed in the test
plan. Those of the read-ahead are scenarios of the starve run
(beachcomber-ptw test plan, sections 3.2 and 3.3). The worst wait and the
free-cycle count are reached at the ports. The lone result behind a run
of dispatches is not, because the misses that feed the dispatches pass P1
to P3 first and post a reservation, so only the model shows that case.

13.3 Limits of the models
-------------------------

The message model leaves out cycle timing, egress capacity, the
allocation tag, the syndrome log, walker lookups, fills and reset. It
holds one read result at a time, so every read is at the order head,
and it hands a read abort over at once, since an invalidate leaves
aborts as they are. Reads ahead of the order head are in the pipeline
model only.

The pipeline model holds one stream in full. The other streams appear
only as hits that are sent direct and as walk dispatches that take the
request-word port of the bank. A hit of another stream that finds no
room in the egress would park, so it ends the wait being timed, and the
round-robin between two streams with parked results is not exercised.
The model leaves out the second parking bank, fills, walker lookups and
sweep steps in the slots, macro data, AXI and reset. It picks a
dispatch from the live entry states rather than from the search of two
cycles, frees an entry on its leave rather than two edges later, and
lets a sweep end in any cycle after the egress and the arbiter are
empty, where the RTL takes at least 128. The hand-off queue holds stream
numbers, so with one stream its order is not checked, and the first-in
first-out rule of section 7.2 rests on the bench. Its wait bound of 10
cycles rests on these limits, and the bench measures the wait on the RTL.

14 RTL freeze
=============

The RTL was frozen at commit 853d5be, whose last change registers the
slot grant, the parking buffer's stream pick and the fill selects one
cycle ahead. The outline of section 9.1 was computed from that netlist
and is set in flow/config.mk as DIE_AREA and CORE_AREA. From freeze on,
an RTL change needs a reason from a report, a design review finding or a
failing test, and coverage of the bench is part of every CI run.

The changes made since freeze are given in the following table.

===================================  ======================================  ==============  ==================
Change                               Reason                                  Sections        Files
===================================  ======================================  ==============  ==================
Replay reads ahead of the order      bench run drain_rate fails on the       5.4, 7.2, 13    ptw_replay,
head and takes every egress cycle    frozen RTL with drain_rate_pct 25,                      ptw_park,
that no direct send takes; request   against at least 95                                     ptw_top,
slots of a stream with a result in                                                           ptw_pipeline.m
the replay count as free egress
cycles when slots are reserved
Parking row state declared as a      sign-off rtl check: 849 row_state       none            ptw_park
packed array                         registers without a partner, since
                                     synthesis made the unpacked array one
                                     48-bit word per stream (run 008)
Free-slot flag of the P1 slot        timing report at global placement       none            ptw_ingress,
selected by a per-stream request     (3_3): setup slack -89.7 ps at SS                       ptw_replay,
register; the late terms of the      from p1_word[50] through the free-slot                  ptw_top
replay post and slot grant are       count of the replay arbiter to the
applied last                         slot grants
Each parking row entry written       four-state reset check                  none            ptw_park
whole from one next-state value,     (checks/reset_xcheck.sh): Icarus
not bit by bit                       stops on a bit select below a variable
                                     entry index of the packed row state
A stage-2 walk becomes a full walk   bench run commit_race: a request        7.1             ptw_context,
when a commit of its stream falls    looked up under one context and                         ptw_park,
between its lookup's context copy    walked after a commit got the new                       ptw_top
and its walk's copy                  context's stage-2 leaf for the old
                                     context's IPA
A slot counts as walking a page      bench run merge_window: walker          7.1             ptw_walker
from the cycle in which its own      lookups of one {VMID, IPA page} one
miss returns to it                   cycle apart in P5 walked the page
                                     twice
===================================  ======================================  ==============  ==================

In the drain-rate run one bypass stream hits at one request per cycle
and rsp_ready is low for 2 cycles. On the frozen RTL the stream's
results parked behind the stall left at about one per four cycles (252
translations in the following 1,000 cycles, in the sign-off bench run
of the frozen RTL), and the stream never went back to direct sends
while its requests kept coming. The replay arbiter
read a stream's next entry only after the previous one had been handed
to the egress and the head summary had followed it, which took four
cycles per entry. Its reservations also counted every request slot as a
possible direct send, so they cut the stream's own requests. With the
replay pointer of section 7.2 and the free-slot rule of section 5.4 the
same run gives 998 translations in the 1,000 cycles (drain_rate_pct
99), in the sign-off bench run of the changed RTL. The hit throughput
and the bypass latency of the workload run are unchanged.

The starve run was then rebuilt to time a parked translation exactly as
beachcomber-ptw interface description, section 4.2, counts it, against
its bound of 10 cycles. On the RTL of commit 9273122 the run failed on
one check alone. With one parked result and nothing else waiting,
req_ready was low in 2 cycles in each of the 44 trials rather than in
one, because the arbiter posted a second reservation in the cycle in
which the slot of the first reached P5 and took the result (design
review, RA5). The free slot in P5 is now counted on the free side of the
comparison of section 5.4, which takes one register and one adder input
in ptw_replay. With that change the bench run gives req_ready low in at
most one cycle in all 44 trials, a parked result beside a direct send in
every cycle waits at most 10 cycles (48 waits counted), at most 8 behind
its own slow head beside direct sends or walk dispatch (68 counted), and
at most 6 after the abort of another stream's head has left.

The change adds 80 flip-flops to ptw_park, and ptw_replay keeps its
count. A Yosys synthesis of the two units alone, mapped to the
kit's LVT cells at SS, gives 11,669 cells and 1,519.1 um2 against
11,626 cells and 1,471.9 um2 for the frozen units (estimate). The
outline of section 9.1 is kept, so the starting utilization rises by
about 0.15 points. No logic is added between the head state and the
read address of the parking macros. The pick uses the same one-gate
merge of registered summaries as before, and the read address takes
the replay pointer through the same 16-to-1 select as the head before.

The row state of each stream's 16 parking entries was an unpacked array.
Synthesis took it as a memory and widened it into one 48-bit word, so
its registers were named row_state[0][0] to row_state[0][47], while the
sign-off's RTL reading names them row_state[entry][bit]. The registers
then found no partner, and the rtl check failed on them and on the 484
registers whose next state reads them. As a packed array both name the
48 bits alike, and the rtl check passes on the synthesized netlist of
that RTL (379 s, 14 of 26,988 points on random cycles). The logic is
unchanged.

The free-slot rule of section 5.4 first put a compare of the P1 stream
ID against each stream held in the replay arbiter, a three-term add and
a compare in series between the P1 register and the slot grant. At
global placement that path had a setup slack of -89.7 ps at SS, from
p1_word[50] through the replay arbiter and the slot arbiter to the walk
completion grants, the fill states and reserve_word. On the RTL just
before this change, which holds later edits of the replay arbiter, it
had -68.6 ps. The rule is kept as it stands. ptw_ingress registers the
stream of an accepted request as one bit per stream
(p1_request_streams), and ptw_replay ANDs that register with a vector of
the streams that have a result in the arbiter or one ready to read, so
no compare follows the P1 register. The compare of the items waiting
against the free egress cycles is made ahead for both values of the P1
slot's flag and of a read in the same cycle, and those two terms only
select the outcome. In the slot arbiter the other users are arbitrated
without the replay post, and the replay grant overrides theirs at the
end. An assertion checks p1_request_streams against the P1 register in
every cycle.

The flow through global placement with flow/config.mk, run on the RTL
just before and just after the change, gives the following setup
figures at SS. All twelve bench runs print the same lines on both RTL
versions.

======================================================  ==============  ==============
Path class                                              Before (ps)     After (ps)
======================================================  ==============  ==============
Slot grants from the P1 stream ID                       -68.6           +526.2
Slot grants from any input of the replay arbiter        -68.6           +44.4
Worst path of the block (WNS)                           -68.6           -15.0
Total negative slack (TNS)                              -3,692.8        -46.1
======================================================  ==============  ==============

The worst path after the change starts at a walk slot state register
that drives 12 loads without a buffer at global placement, and ends at a
walk slot clock gate. The change adds 16 flip-flops to ptw_ingress. The
flow's synthesis gives 2,103 cells for ptw_ingress and 1,505 for
ptw_replay, against 2,044 and 1,446 before (estimate).

15 Spare cells
==============

The SoC carries four copies of the block, so a logic fix after tape-out
must be made in the metal layers alone, and such a fix cannot place a
cell. The base therefore carries islands of spare cells over the
standard-cell area. They are placed once, after global placement, and
kept through every later stage of the flow and of the ECO flow. A fix
joins spare cells with new wires and leaves the base layers as they are.
The first change after this release is expected to be a functional fix
of about 30 gates and 4 registers, and the islands are sized for it.

15.1 Placement
--------------

Islands are placed by query of where global placement has put each
unit's cells. Every placed standard cell must have an island centre
within 30 um. Where a logic fix is most likely, islands stand closer, as
given in the following table. The reach is measured from a cell's centre
to the nearest island centre. It is kept under the 30 um limit, so that
legalization, which moves a spare cell by up to about 2 um, stays
within it. The tree, repair and port buffers of later stages can land
on any row, so the rows themselves are sampled every 2.7 um along and
every 2.16 um across, and each sample must have an island within 25 um.

============================================  ===============================================  ==========
Region                                        Units                                            Reach (um)
============================================  ===============================================  ==========
stage-2 channel and bypass path               u_ingress, u_lookup, u_s2_cache                  20
walker band                                   u_walker                                         20
replay and egress beside the parking macros   u_replay, u_egress                               20
register bridge and contexts                  u_reg_bridge, u_context                          20
every other cell                              u_s1_cache, u_park, u_fault, u_axi_read and      27
                                              the cells outside any unit
============================================  ===============================================  ==========

An island is 4.32 um wide and five rows (1.35 um) tall. It must lie on
rows over its whole outline, and its lower-left corner must stand at
least 8 um from every other island's in x or in y. It keeps off the
following areas:

* each macro and its 2.16 um halo
* a further 4.32 um in front of each macro's pin edge, which is the edge
  nearest to the centre of the macro's signal pins
* 6 um around every signal pin of the block

Islands are added one at a time. The cell that lies farthest beyond its
reach from every island is taken, and an island is put at the least
crowded free site near the middle of the uncovered cells within that
reach. Where that middle has no free site within reach, as in the
single row above the cache columns, the free site nearest to the cell is
taken instead. This is repeated until every cell and sample is within
its reach or no free site can bring an island closer. Cells that global
placement leaves over a macro or its halo are not counted, since
legalization moves them to the nearest rows. The two islands nearest to
the centre of the register bridge's cells also hold clk_reg flops
(section 15.4).

15.2 Contents
-------------

Every island holds the same cells, given in the following table, so
that a fix can be built from whichever islands lie next to it.

=================  =====  ===================================================
Cells              Count  Master
=================  =====  ===================================================
logic gates        14     as in the histogram below
delay cells        6      BUFx2_ASAP7_75t_R (section 15.3)
clk_core flops     2      SDFHx1_ASAP7_75t_L (section 15.4)
tie cells          4      TIELOx1_ASAP7_75t_L, each holding up to 12 inputs
clk_reg flops      2      SDFHx1_ASAP7_75t_L, in the two islands nearest to
                          the register bridge only
=================  =====  ===================================================

The 14 gates are shared among the logic functions of release 1.1's
netlist in proportion to each function's cell count, by largest
remainder, and each function takes its most used master. Flops, latches,
clock gates, buffers, clock inverters and tie cells are not counted as
logic here. The counts below are those of release 1.1's netlist after
detailed routing, in a rebuild of that release from its commit. The
repair rounds after detailed routing add only hold buffers and change
cell sizes and flavours, so they move no logic function's count, and
the netlist after the tree gave the same counts. The histogram and the
mix drawn from it are given in the following table.

=========  ==========  ========  ==========  ======================
Function   Cells       Logic     Per island  Master
=========  ==========  ========  ==========  ======================
INV        8,388       19.9%     3           INVx1_ASAP7_75t_R
NAND2      4,662       11.1%     2           NAND2x1_ASAP7_75t_R
AO21       3,734       8.9%      1           AO21x1_ASAP7_75t_R
OA211      3,517       8.4%      1           OA211x2_ASAP7_75t_R
OA21       2,870       6.8%      1           OA21x2_ASAP7_75t_R
AND2       2,417       5.7%      1           AND2x2_ASAP7_75t_R
AND3       2,293       5.4%      1           AND3x1_ASAP7_75t_R
OR3        2,171       5.2%      1           OR3x1_ASAP7_75t_R
AO22       1,844       4.4%      1           AO22x1_ASAP7_75t_R
NOR2       1,780       4.2%      1           NOR2x1_ASAP7_75t_R
AO221      1,509       3.6%      1           AO221x1_ASAP7_75t_L
OR4        1,217       2.9%      0
AO32       869         2.1%      0
OR2        723         1.7%      0
AND4       693         1.6%      0
XOR2       604         1.4%      0
XNOR2      575         1.4%      0
AOI21      567         1.3%      0
=========  ==========  ========  ==========  ======================

Two neighbouring islands give 28 gates and 4 clk_core flops, and three
give 42 gates and 6 flops, with at least three of every function in the
mix. A change of about 30 gates and 4 registers is therefore built from
two or three islands. Functions left out of the mix are made from those
in it (an XOR2 from one AO22 and two INV, for example).

15.3 Delay cells
----------------

A metal-only fix cannot add hold buffers either. At FF clk_core arrives
at the registers anywhere from 164 to 300 ps, and the SRAM inputs need
about 50 ps of hold, so a new register path can need delay that no
later repair can place. Every island therefore holds a fixed number of
the delay cells that the hold repair uses. In the rebuild of release
1.1, the hold repair after the tree and at global routing added 2,627
cells up to detailed routing, all of them BUFx2_ASAP7_75t_R. The repair
rounds after routing repair hold in the same way and mend the few pins
left over with the kit's hold buffer, BUFx2_ASAP7_75t_L. The chains
that the repair built in series in front of each pin, in the detailed
routed netlist, are given in the following table.

==========================  ======  ==========  ============
Sink of the chain           Pins    Mean cells  Longest
==========================  ======  ==========  ============
register D pin              162     1.31        2
macro input                 107     1.84        3
scan input (SI)             1,151   1.21        4
logic gate input            547     1.84        7
==========================  ======  ==========  ============

A register D pin or a macro input took at most 3 cells in series. Each
island holds that many for each of its 2 clk_core flops, 6 in all, so
two islands give a chain of 3 in front of each of 4 registers. One
BUFx2_ASAP7_75t_R gives 13 to 17 ps at FF with a light load (Liberty),
so such a chain adds about 40 to 50 ps (estimate).

15.4 Spare registers and scan
-----------------------------

Spare registers are SDFHx1 scan flops, created before the chains are
stitched. A clk_core flop takes its clock from the clk_core port net,
which the tree builder turns into one of its ungated leaves, and a
clk_reg flop from the clk_reg port net. SE is on the scan enable net
that feeds the other scan flops, and D is held by a tie cell. The stitch
of section 8.4 then takes them like any other flop, so the chains stay
balanced within one flop, and the clk_reg spares lead chain 0 with the
register bridge's flops. Each spare flop's QN drives only its successor
on the chain. A fix that uses a spare register moves its D from the tie
cell to the new logic and its QN fans out to the new loads, while the
register keeps its place on the chain, so the chains and the shift test
stay whole.

15.5 Build, list and check
--------------------------

The spare cells are made by a step of the global placement hook, ahead
of the scan stitch. Gates, delay cells and tie cells are set dont_touch,
and so are the tie nets, so that no repair resizes, buffers or removes
them. Their supply pins are tied before they are held, since
global_connect passes over a held cell. The flops are left free, since the tree builder stops on a
dont_touch flop (ODB-0370), and they may be resized like any flop. All
spare cells are left PLACED for the flow's legalization. Their names
carry no module path, so the ECO flow's renaming and the parasitics
readers keep them, as follows.

============================  ===========================================
Name                          Cell
============================  ===========================================
spare_II_gate_NN              logic gate NN of island II, in table order
spare_II_delay_N              delay cell
spare_II_core_flop_N          clk_core flop
spare_II_reg_flop_N           clk_reg flop
spare_II_tie_N                tie cell, driving the net spare_II_low_N
============================  ===========================================

``make handoff`` writes the spare list of each database, the frozen one
and the ECO's, which gives each spare cell's name, master, island and
location, and each flop's chain and place counted from its scan input.
``make views`` commits it beside the pin order, and sign-off holds the
committed list equal to the one just built. The next change picks its
cells from it, and it clears dont_touch on the cells and tie nets that
it connects, since the database refuses to connect a held cell
(ODB-0369).

The project's own spare check runs on both final databases. It fails
when an island lacks a cell of the mix, a gate or delay cell input is
not held by a tie cell, a gate output drives anything, a gate, delay or
tie cell has lost its dont_touch, a spare flop's D is not tied, its
clock does not trace to its port without a clock gate, it is on no
chain, or its QN drives more than its chain successor, and when a placed
cell lies more than 30 um from every island centre. ``make
spare-check-fail`` shows it failing on a copy of the placed database
with one fault of each kind.

15.6 Figures
------------

The figures below come from run 018, the full flow with the spare step,
against the same stages of a rebuild of release 1.1 without it, both
from release 1.1's synthesized netlist and floorplan. The frozen
block's sign-off of run 018 passed every check but grid and ir, which
found the supply pins of the held spare cells on no net. The spare step
now ties them before it holds the cells. The frozen block of run 019,
built with that step on the mended RTL, carries 35 islands (2 with
clk_reg flops) of 914 cells (490 gates, 210 delay cells, 74 flops and
140 tie cells), its farthest placed cell lies 28.9 um from an island
centre in the final database, and its sign-off passed every check,
grid and ir among them.

===================================================  ====================  ====================
Figure                                               Without spares        With spares
===================================================  ====================  ====================
islands (with clk_reg flops)                                               36 (2)
spare cells                                                                940
gates, delay cells, flops, tie cells                                       504, 216, 76, 144
share of the 54,814 cells placed before the step                           1.7%
spare cell area                                                            94.4 um2
utilization at global placement                      51.90%                52.22%
farthest cell from an island, global placement                             24.5 um
farthest cell of the likely units, global placement                        20.0 um
farthest row sample, global placement                                      26.9 um
farthest cell from an island, final database                               25.5 um
scan chain lengths (flops)                           8 x 1,048             4 x 1,058, 4 x 1,057
setup WNS and TNS at SS, global placement            -55.7, -1,919.4 ps    unchanged
hold WNS at FF, global placement                     -10.0 ps              unchanged
hold buffers of the tree stage                       2,301                 1,951
cells after routing, macros aside                    59,396 (run 011)      59,847
utilization after routing                                                  53.80%
setup at SS and hold at FF, sign-off                 +15.9, +1.3 ps        +19.6, +10.1 ps
                                                     (run 011)
===================================================  ====================  ====================

The timing at global placement is unchanged, since no functional path
passes a spare cell. After the tree, 109 hold buffers serve the shift
paths into and out of the spare flops, and the rest of the hold repair
differs with the placement. The sign-off figures with spares include
the margin round of the frozen flow, which release 1.1 did not have.
