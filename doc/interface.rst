.. ============================================================================
.. interface.rst: ports, formats, registers and port behaviour
.. ============================================================================

=====================================
beachcomber-ptw interface description
=====================================

ptw_top translates 48-bit virtual addresses (VA) of 16 streams through
stage 1 (VA to IPA) and stage 2 (IPA to PA). This document states what is
seen at the ports and registers, fully enough to build a testbench and a
reference model from it. Times are in cycles of the named clock.

1 Ports
=======

1.1 Port list
-------------

The block has the following ports. Every output comes from a register,
and every data and valid input goes into a register, with only the two
ready inputs (rsp_ready and axi_arready) steering their output register
and its skid directly. Every budget is counted from the mean clock arrival
at the port registers.

=====================  =====  ======  =========  ======  ==============================================
Port                   Dir    Width   Clock      Edge    Function
=====================  =====  ======  =========  ======  ==============================================
req_valid              in     1       clk_core   west    request valid
req_ready              out    1       clk_core   west    request ready, registered
req_stream_ready       out    16      clk_core   west    a bit per stream: a parking entry is free
req_data               in     64      clk_core   west    {trans_id[11:0], stream_id[3:0], va[47:0]}
rsp_valid              out    1       clk_core   east    translation valid
rsp_ready              in     1       clk_core   east    translation ready
rsp_data               out    80      clk_core   east    translation, section 2.1
axi_arvalid            out    1       clk_core   south   AXI4 read address valid
axi_arready            in     1       clk_core   south   AXI4 read address ready
axi_arid               out    4       clk_core   south   walk slot number
axi_araddr             out    48      clk_core   south   descriptor address, 8-byte aligned
axi_arlen              out    8       clk_core   south   always 0
axi_arsize             out    3       clk_core   south   always 3 (8 bytes)
axi_arburst            out    2       clk_core   south   always 1 (INCR)
axi_arcache            out    4       clk_core   south   always 4'b0010 (normal, non-cacheable)
axi_arprot             out    3       clk_core   south   always 3'b010 (unprivileged, non-secure, data)
axi_rvalid             in     1       clk_core   south   AXI4 read data valid
axi_rready             out    1       clk_core   south   AXI4 read data ready
axi_rid                in     4       clk_core   south   walk slot number of the beat
axi_rdata              in     64      clk_core   south   descriptor
axi_rresp              in     2       clk_core   south   OKAY, EXOKAY, SLVERR, DECERR
axi_rlast              in     1       clk_core   south   always 1 from a compliant slave
reg_req                in     1       clk_reg    north   register access request
reg_ack                out    1       clk_reg    north   register access done, one cycle
reg_write              in     1       clk_reg    north   1 for a write
reg_addr               in     8       clk_reg    north   word address
reg_wdata              in     32      clk_reg    north   write data
reg_rdata              out    32      clk_reg    north   read data, valid with reg_ack
irq_guest              out    1       clk_core   north   stage-1 fault interrupt, level
irq_hyp                out    1       clk_core   north   stage-2 fault interrupt, level
clk_core               in     1                  north   core clock, 900 MHz
clk_reg                in     1                  north   register clock, 250 MHz
rst_core_n             in     1       async      north   core domain reset, active low
rst_reg_n              in     1       async      north   register domain reset, active low
test_mode              in     1       static     north   test mode, 0 in functional use
scan_en                in     1                  north   scan shift enable
scan_in                in     8                  north   scan chain inputs
scan_out               out    8                  north   scan chain outputs
=====================  =====  ======  =========  ======  ==============================================

test_mode and scan_en must be 0 in functional use. scan_out reads 0 in
the RTL, and the chains are stitched by the flow.

1.2 Request port
----------------

A request is transferred on a rising edge of clk_core at which req_valid
and req_ready are both high. req_ready is a register output and does not
depend on req_valid. The sender may hold req_valid with a stable req_data
while req_ready is low, as in AXI.

req_stream_ready[s] is a register output. It falls on the edge of the
transfer that takes the last free parking entry of stream s, so it is
never high while the stream has no free entry. It rises on the second
edge after the departure on the east port that frees an entry, because
the departure is registered before it reaches the west edge. A request of stream
s may be transferred only in a cycle when req_stream_ready[s] is high. The
block never lowers req_ready because one stream is full, so a stream whose
parking entries are all taken stops only itself. Transferring a request of
a stream whose bit is low is a protocol error, and the result is
undefined.

req_ready is low in the following cases:

* while the core domain is in reset, and until the sweep that follows the
  reset has ended (section 5.2);
* from the register write that issues an invalidate until its sweep ends;
* in the cycle before a pipeline slot that an internal user has reserved
  (a cache fill, a walker lookup, a walk completion, a sweep step or a
  replay slot).

1.3 Translation port
--------------------

A translation is transferred on a rising edge of clk_core at which
rsp_valid and rsp_ready are both high. rsp_data is stable while rsp_valid
is high and rsp_ready is low. rsp_ready may be low for any number of
cycles, and nothing is lost or repeated.

1.4 AXI4 read master
--------------------

The block issues single-beat reads (arlen 0, arsize 3, arburst INCR) of
8-byte descriptors. axi_arid is the walk slot number, and each walk slot
has at most one read outstanding, so at most WALK_SLOTS reads are
outstanding. WALK_SLOTS is 8 in this design, within the accepted 8 to 16. axi_rready is high whenever the core domain is out of reset.
Beats of different IDs may return in any order. axi_rresp of SLVERR or
DECERR is an external abort (section 4.3), and EXOKAY is taken as OKAY.
rst_core_n is also the reset of this port, so the interconnect drops the
port's outstanding reads with it.

1.5 Register port
-----------------

The register port is synchronous to clk_reg. The host raises reg_req
with reg_write, reg_addr and reg_wdata stable and holds all four until
it samples reg_ack high. reg_ack is high for exactly one clk_reg cycle
per access, and reg_rdata is valid in that cycle for a read. The host
lowers reg_req on the edge at which it samples reg_ack and may raise it
again one cycle later. An access crosses into clk_core and back, so it
takes 7 to 9 clk_reg cycles from the edge that raises reg_req to the
edge that samples reg_ack high. Reads of the log words take longest.

1.6 Interrupts
--------------

irq_guest is high while IRQ_STATUS.guest and IRQ_ENABLE.guest are both
set, and irq_hyp while IRQ_STATUS.hyp and IRQ_ENABLE.hyp are both set.
Both are registered on clk_core.

2 Formats
=========

2.1 Translation
---------------

rsp_data carries the fields below. A field that does not apply reads 0.

========  =================  =======================================================
Bits      Field              Content
========  =================  =======================================================
35:0      pa                 PA[47:12] of the final 4 KB page
39:36     stream_id          copied from the request
51:40     trans_id           copied from the request
52        abort              1: the request was terminated after a fault
53        s1_bypass          1: the stream's stage 1 was bypassed (IPA = VA)
55:54     fault_type         0 translation, 1 access flag, 2 address size, 3 external abort
56        fault_stage        0 stage 1, 1 stage 2
58:57     fault_level        level 0 to 3 of the faulting lookup
59        fault_s1_walk      1: a stage-2 fault on a stage-1 table address
68:60     s1_attr            {UXN, PXN, SH[1:0], AP[2:1], AttrIndx[2:0]} of the stage-1 leaf
78:69     s2_attr            {XN[1:0], SH[1:0], S2AP[1:0], MemAttr[3:0]} of the stage-2 leaf
79        reserved           0
========  =================  =======================================================

A translation that is not an abort has pa, s1_attr (0 when bypassed) and
s2_attr, and bits 59:54 at 0. An abort has pa, s1_attr and s2_attr at 0,
s1_bypass as the bypass bit of the context that the faulting walk used,
and the fault fields of the fault that stalled it.

2.2 Descriptors
---------------

Descriptors are 64-bit long-format descriptors with a 4 KB granule. Both
stages start at level 0 and use four levels. The index of level L is
address bits [47-9L:39-9L], and the descriptor address is the table base
plus eight times the index. Bits [1:0] of a descriptor decode as follows.

=========  ==========================  ======================
Bits 1:0   Levels 0 to 2               Level 3
=========  ==========================  ======================
00, 10     invalid                     invalid
01         block (level 0: invalid)    invalid
11         table                       page
=========  ==========================  ======================

The output address is bits [47:12] of the descriptor. For a block the
low address bits come from the input address (bits [29:12] at level 1,
[20:12] at level 2), so a block is cached as the 4 KB page that was asked
for. The attributes in rsp_data are taken from the leaf descriptor: for
stage 1 AttrIndx[4:2], AP[7:6], SH[9:8], PXN[53] and UXN[54]; for stage 2
MemAttr[5:2], S2AP[7:6], SH[9:8] and XN[54:53]. Table descriptor
attributes are not applied.

2.3 Walk order
--------------

A stage-1 walk reads the level 0 to 3 descriptors of the VA from the
stream's stage-1 base (an IPA). Each stage-1 table address, the base
included, is first translated by stage 2: its IPA page is looked up in
the stage-2 cache, and on a miss stage 2 is walked from the stream's
stage-2 base (a PA). The final IPA is then translated by stage 2 in the
same way. A full miss therefore reads at most 4 + 4 x 4 + 4 = 24
descriptors. Descriptor reads of one walk are made one at a time.

2.4 Syndrome record
-------------------

Each recorded fault is a 128-bit record with the fields below.

==========  =================  ====================================================
Bits        Field              Content
==========  =================  ====================================================
47:0        va                 VA of the request
59:48       trans_id           of the request
63:60       stream_id          of the request
111:64      fault_address      VA for a stage-1 fault, the full IPA being translated for a stage-2 fault
115:112     entry              parking entry of the request
119:116     tag                allocation tag of the entry
120         stage              0 stage 1, 1 stage 2
122:121     level              level of the faulting lookup
124:123     type               0 translation, 1 access flag, 2 address size, 3 external abort
125         s1_walk            1: stage-2 fault on a stage-1 table address
126         s1_bypass          the bypass bit of the context that the faulting walk used
127         reserved           0
==========  =================  ====================================================

For a stage-2 fault on a stage-1 table address the fault address is that
descriptor's IPA (table base plus eight times the index), and for a
stage-2 fault on the final IPA it is {IPA[47:12], VA[11:0]}.

The k-th request of stream s accepted since the core reset (k from 0)
takes entry k mod 16, and its allocation tag is (k div 16) mod 16.

3 Registers
===========

Registers are 32 bits wide at word addresses. Unlisted addresses read 0,
and writes to them or to read-only registers are ignored. Fields not
listed read 0, and writes ignore the bits outside the listed fields. The
write-only registers (COMMAND, CONTEXT_COMMIT, STREAM_COMMAND and
LOG_CONTROL) read 0. All registers are in the core domain and return to
their reset values on a core reset.

3.1 Register map
----------------

The register map is given in the following table.

=========  ==================  ======  ==========  ==========================================================
Address    Name                Access  Reset       Fields
=========  ==================  ======  ==========  ==========================================================
0x00       ID                  RO      0x50540100  constant
0x01       STATUS              RO      0x1         [0] sweep_busy, [1] sweep_done
0x02       COMMAND             WO                  [0] invalidate: writing 1 invalidates both caches
0x03       PARITY_ERRORS       RO      0x0         reserved for the stage-2 parity mismatch count
0x04       SHADOW_S1_BASE_LO   RW      0x0         [31:0] stage-1 base bits [43:12]
0x05       SHADOW_S1_BASE_HI   RW      0x0         [3:0] stage-1 base bits [47:44]
0x06       SHADOW_S2_BASE_LO   RW      0x0         [31:0] stage-2 base bits [43:12]
0x07       SHADOW_S2_BASE_HI   RW      0x0         [3:0] stage-2 base bits [47:44]
0x08       SHADOW_IDS          RW      0x0         [7:0] VMID, [23:8] ASID, [24] s1_bypass
0x09       CONTEXT_COMMIT      WO                  [3:0] stream: copy the shadow registers to its context
0x0A       STREAM_COMMAND      WO                  [1:0] op (1 resume, 2 terminate), [7:4] stream, [11:8] entry, [15:12] tag
0x0B       FAULTED_STREAMS     RO      0x0         [15:0] a bit per stream that holds a faulted entry
0x0C       IRQ_STATUS          RW1C    0x0         [0] guest, [1] hyp
0x0D       IRQ_ENABLE          RW      0x3         [0] guest, [1] hyp
0x0E       LOG_CONTROL         WO                  [0] pop the oldest record, [1] clear overflow
0x10       LOG_STATUS          RO      0x0         [7:0] records held (0 to 128), [8] overflow
0x11       LOG_DATA0           RO      0x0         bits 31:0 of the oldest record
0x12       LOG_DATA1           RO      0x0         bits 63:32
0x13       LOG_DATA2           RO      0x0         bits 95:64
0x14       LOG_DATA3           RO      0x0         bits 127:96
0x40+8s+k  CONTEXT             RO      0x0         stream s, k = 0 S1_BASE_LO, 1 S1_BASE_HI, 2 S2_BASE_LO, 3 S2_BASE_HI, 4 IDS
=========  ==================  ======  ==========  ==========================================================

STATUS reads 0x1 from the core reset until the sweep after it ends, and
then 0x2. sweep_done is cleared by the next invalidate. LOG_DATA0 to
LOG_DATA3 read 0 while the log is empty.

3.2 Stream contexts
-------------------

A stream context holds the stage-1 base, the stage-2 base, VMID, ASID and
the stage-1 bypass bit. Software writes the five shadow registers in any
order and then writes CONTEXT_COMMIT, which copies all of them into the
named stream's context in one clk_core cycle. The shadow registers keep
their values after a commit.

A lookup copies its stream's context in P1, the pipeline cycle that ends
on edge 1 for a request transferred on edge 0, so a commit that takes
effect on edge 1 or later follows the copy. A walk copies the context
when it is dispatched. Software may commit a stream's context while the
stream has requests in the block, and each translation then comes wholly
from the old context or wholly from the new one. A request whose lookups
both hit (or whose stream bypasses stage 1 and whose stage-2 lookup
hits) is translated under the context copied in P1. A request that is
walked is translated under the context that its walk copies. When a
commit of its stream takes effect after the P1 copy of such a request
and before its walk copies the context, the walk is a full walk under
the new context (stage 1 included, unless the new context bypasses it),
even if the stage-1 lookup hit or the old context bypassed stage 1.

3.3 Commands
------------

Writing 1 to COMMAND bit 0 issues an invalidate of both caches (section
5.1), whatever the other bits hold.

STREAM_COMMAND with op 1 resumes stream s: every faulted entry of the
stream that is not marked for abort is walked again, and the entry and
tag fields are ignored. A resume ends the faulted state of the entries
that it walks again, so a terminate of such an entry is ignored until it
faults again. With op 2 it terminates the entry named by entry and tag:
if that entry of stream s is faulted and holds that allocation tag, it
is marked for abort, and it leaves as an abort when it becomes the
stream's head. Otherwise the command is ignored. An entry marked for
abort is no longer faulted, so a later resume or invalidate leaves it as
it is. Other faulted entries of the stream keep waiting for a command of
their own. Ops 0 and 3 are ignored.

A syndrome record names its entry and tag exactly only until the
stream's next resume, because the entry can be allocated again sixteen
times after that and take the same tag. Software must therefore build a
terminate from a record logged after the stream's last resume.

LOG_CONTROL bit 0 removes the oldest record when the log holds one, and
bit 1 clears LOG_STATUS.overflow. IRQ_STATUS bits are set by the fault
that is recorded (or would have been, when the log is full) and cleared
by writing 1. A fault that sets a bit on the clk_core edge at which a
write of 1 clears it leaves the bit set.

4 Translation behaviour
=======================

4.1 Hits and latency
--------------------

A request whose stage-1 lookup (or bypass) and stage-2 lookup both hit
the caches, and whose stream has no older request in the block, is on
the east port exactly six cycles after its transfer, provided that no
other translation waits in the egress register or skid when the request
reaches it on edge 5, apart from one that leaves on that edge. If it is
transferred on edge 0, rsp_valid rises on edge 5 with its translation,
and the translation is transferred on edge 6 when rsp_ready is high.
Under earlier back-pressure a hit waits behind the translations held in
the egress. Back-to-back hits of one stream each take six cycles, and
the block then sends one translation a cycle.

4.2 Misses and order
--------------------

A request that misses is parked and later walked. Translations of one
stream leave in the order in which the requests were accepted. The order
between streams is free, and streams with parked translations are served
round-robin.

A parked translation waits at most 10 cycles for the east port when no
other stream has a parked translation, rsp_ready is high in every cycle
of the wait and no invalidate sweep runs, however busy the direct path
and walk dispatch are. The wait is counted to the clk_core edge at which
the translation is transferred, from the later of two edges. The first
is the edge that writes its result, which is edge 5 for a request that
hits (section 4.1) and the edge at which the terminate takes effect for
an abort. The second is the edge at which the previous translation of
its stream is transferred.

4.3 Faults
----------

A descriptor that is invalid gives a translation fault. A block or page
with AF (bit 10) clear gives an access flag fault. A descriptor with any
of bits [51:48] set gives an address size fault. A read answered with
SLVERR or DECERR gives an external abort. The fault is taken at the stage
and level of the lookup whose descriptor caused it. Where several apply
to one read, the order is external abort, translation, address size,
access flag. A stage-2 fault while
translating a stage-1 table address has fault_s1_walk set.

A stage-1 fault sets IRQ_STATUS.guest and a stage-2 fault sets
IRQ_STATUS.hyp. The fault writes a syndrome record to the log when the
log holds fewer than 128 records. The faulted entry stalls its stream.
Older entries of the stream still leave, and younger ones hold. A resume
walks the faulted entries again, and a fault in that walk is recorded
again. A terminate acts as stated in section 3.3.

5 Where requests meet
=====================

5.1 Invalidate
--------------

From the clk_core cycle after the one in which the register write that
issues an invalidate takes effect (before that write is acknowledged)
until the sweep has cleared all 128 sets of both caches, no request is
accepted. A request accepted on the edge at which the write takes effect
is treated as a request in the pipeline at issue. From that edge no walk
is dispatched, every cache lookup is treated as a miss (lookups of
requests already in the pipeline included) and no fill is made. A walk
in flight at issue finishes the read that it has outstanding and makes
no further read, and it ends without a fill and without a fault or
syndrome record. Its entry is walked again after the sweep, which can
happen before that read returns, and the old walk then writes nothing.
Faulted entries stay faulted. Translations in the egress register or its
two-entry skid at issue leave as they are. So do up to three parked
results that the replay arbiter had read before issue, in its read
register and two-entry hand-off queue. These are the next translations
of their streams after those in the egress. Every other parked result
that was computed before issue is walked again instead of being sent.
The sweep does not end (STATUS.sweep_busy stays set) until every
translation that leaves as it is has left on the east port. Every
translation that leaves after STATUS.sweep_busy falls was therefore
computed from the tables as they were after issue. A second invalidate
during a sweep restarts the sweep.

5.2 Core reset alone
--------------------

From the first clk_core edge after rst_core_n falls until its
synchronizer has released it, the block drops every request, walk,
parked result and syndrome record, req_ready, req_stream_ready,
rsp_valid, axi_arvalid, irq_guest and irq_hyp are low, and every core
register returns to its reset value. These outputs fall on that edge,
not while rst_core_n is low before it, because the reset is asserted
asynchronously in its synchronizer and used synchronously by the logic
(beachcomber-ptw specification, section 8.2). Contexts are cleared, so
software must write them again. The cache macros keep their contents, so
when the reset ends the block sweeps both caches before it accepts a
request (req_ready low, STATUS 0x1). The first request after that
misses. A register access made while the core domain is in reset is
acknowledged after the reset ends, and a write is also performed then.
The clk_reg domain is not disturbed.

5.3 Register reset alone
------------------------

From the first clk_reg edge after rst_reg_n falls until its synchronizer
has released it, reg_ack is low and reg_req is ignored. reg_ack falls on
that edge, not while rst_reg_n is low before it. An access that had
already crossed into the core domain completes there (a write takes
effect), but it is not acknowledged. After the reset the port takes a
new access as soon as the core side has finished the old one. Traffic on
the request, translation and AXI ports is not disturbed.

5.4 Cases of contention
-----------------------

The outcome where two activities meet on one address or resource is
given below.

===============================================  =============================================================
Case                                             Outcome
===============================================  =============================================================
two requests miss on one page                    both get the same translation; the cache holds one copy;
                                                 stage-2 walks of one {VMID, IPA page} are merged however
                                                 close together they start; a walk that misses on a page
                                                 that another walk is walking waits for it and then looks
                                                 up again
a fill and a lookup of the same set              the lookup sees the set before or after the fill; either
                                                 way the translation is correct
a fill of a tag that is already valid in a set   the fill overwrites that way, so no set holds two valid
                                                 equal tags
resume against requests of the stream in flight  they are younger than the faulted entries and wait behind
                                                 them in order
terminate of an entry that is not faulted        ignored
terminate with a stale tag                       ignored
full parking queue                               req_stream_ready of that stream is low; other streams go on
full syndrome log                                the record is dropped and LOG_STATUS.overflow is set; the
                                                 stream still stalls and IRQ_STATUS is set; a resume after
                                                 records are removed records the fault again
AXI error response                               external abort fault at that stage and level
AXI beats out of order                           each goes to the slot that its rid names
east back-pressure                               translations wait in the egress; the direct path parks
                                                 results when the skid is full; nothing is lost or repeated
context commit against walks in flight           each walk keeps the context copied at its dispatch; a
                                                 request looked up before the commit and walked after it
                                                 is walked in full under the new context; each
                                                 translation comes wholly from one context (section 3.2)
invalidate against walks and parked results      section 5.1
===============================================  =============================================================

6 Clocks and resets
===================

clk_core runs at 1,111 ps and clk_reg at 4,000 ps, asynchronous to each
other. Each reset is asserted asynchronously and released through a
two-flop reset synchronizer of its own domain. Each clock must run for at
least 4 cycles while its reset is asserted. When test_mode is 1 the
synchronizers are bypassed, so each reset pin drives its domain's reset
directly during scan.

7 Stage-2 parity check (late change)
====================================

This section describes the block with the late change applied. The
ports, their order, the register port protocol and the latency of
section 4.1 are unchanged, and every other section holds for the
patched block except where this section says otherwise.

7.1 Check
---------

Every stage-2 entry is a tag word and a data word in the same way and
set. Bit 63 of the tag word is even parity over tag bits [62:0] and all
64 bits of the data word, so the 128 bits of a good entry XOR to 0. The
tag word holds the valid bit in bit 0, the VMID in bits [8:1] and
IPA[47:19] in bits [37:9]. Bits [62:38] of the tag word and bits [63:46]
of the data word are written 0 and are covered by the parity like the
others.

Stage-2 lookups are of two kinds. A request lookup is the lookup that a
request transferred on the request port makes in P4, which it does when
its stage-1 lookup hits or its stream bypasses stage 1. A walker lookup
is one that a walk makes, of a stage-1 table address, of the IPA page
that the walk translates, or once more after a recent fill (section
7.2). A request whose stage-1 lookup misses makes no request lookup,
and neither does the replay of a parked result.

Every lookup of either kind checks the parity of all four ways of its
set. A way fails when its 128 bits XOR to 1. A lookup hits only when a
way holds a valid tag equal to the lookup's {VMID, IPA[47:19]} and
every way that does so passes. A lookup that finds a matching way that
fails is a miss, and it is handled as every other miss (section 4.2):
the request is parked and walked, and the translation it receives comes
from the walk. A failing way whose tag does not match, or that is not
valid, changes nothing.

The check detects an odd number of flipped bits in one entry. An even
number is not detected, and the lookup then behaves as in the frozen
design.

7.2 Refill
----------

The walk of a request whose request lookup failed begins with a walker
lookup of the same IPA page, which finds the failing way again and
misses. When its {VMID, IPA page} is one of the last four filled into
the stage-2 cache since the last invalidate or core reset, the walk
takes its miss for a race with that fill and looks up once more, which
misses in the same way. The walk then reads the four stage-2
descriptors and fills the stage-2 cache. A fill writes the way that
holds a valid tag equal to its own (section 5.4), whether that way
passes or fails, so the refill overwrites the failing way and no set
holds two valid equal tags. Lookups after the refill hit the repaired
entry.

7.3 PARITY_ERRORS register
--------------------------

Register 0x03 returns the number of stage-2 lookups, request and walker
lookups alike, that found a failing matching way. Its fields are given
in the following table.

=========  ==============  ======  ======  =======================================================
Address    Name            Access  Reset   Fields
=========  ==============  ======  ======  =======================================================
0x03       PARITY_ERRORS   RO      0x0     [15:0] count of failing lookups, saturates at 0xFFFF
=========  ==============  ======  ======  =======================================================

The counter rules are as follows:

* The count is a 16-bit counter in the clk_core domain. It stops at
  0xFFFF and does not wrap. Bits [31:16] read 0.
* A lookup of either kind adds one when a valid way whose tag matches
  fails, however many ways fail. A lookup whose ways all pass, or whose
  failing ways do not match, adds nothing.
* A lookup counts whatever then happens to it, so a request that is
  parked counts like one that leaves directly. A lookup that an
  invalidate treats as a miss after it is made (section 5.1) is counted
  like the others.
* Fill reads and sweep steps are not lookups and add nothing.
* A counted lookup is added on the clk_core edge that follows the end
  of its P4, which is edge 5 for a request transferred on edge 0.
* Only the core reset clears the count (reset value 0). A register
  reset alone leaves it as it is.
* A read has no side effect, and writes to 0x03 are ignored. The value
  read is the count at the clk_core edge at which the core side answers
  the access. The answer is held in clk_core until the request falls,
  as for every other register (section 1.5).

The count is therefore a count of lookups that met a corrupt entry, not
of corrupt entries. One flipped bit adds one for each lookup that finds
it before the entry is refilled. For a request whose stage-1 lookup hits
or is bypassed, that is typically two (the request lookup and the first
lookup of the walk that follows it), and three when that walk looks up
once more after a recent fill (section 7.2). An entry that only walker
lookups find, such as one that holds the translation of a stage-1 table
address, adds one for each walker lookup that finds it.

Since the cache macros keep their contents through a core reset and
the sweep that follows writes every tag word to 0, an entry that failed
before the reset is invalid after it and is not counted again.

7.4 Outcomes of a single flipped bit
------------------------------------

The outcomes below hold for one request of a stream whose stage-1
lookup hits or is bypassed, to an IPA page held in the stage-2 cache
with one bit of its entry flipped, with no other traffic to that set.
The count is read after the translation has left on the east port.

================================================  ==================================================================
Flipped bit                                       Outcome
================================================  ==================================================================
data word, any of bits [63:0]                     a miss of the request lookup and of the walk's first lookup,
                                                  one stage-2 walk of four descriptor reads, refill into the
                                                  failing way, PARITY_ERRORS 2 (3 when the page is one of the
                                                  last four stage-2 fills, section 7.2), and every later
                                                  request to the page hits in six cycles and adds nothing
tag word, any of bits [63:38] (bit 63 is the      the same as a data word bit
parity bit itself)
tag word, valid bit 0                             the way is invalid, so the request misses without a count, the
                                                  walk fills an invalid way or the PLRU victim, PARITY_ERRORS 0
tag word, any of bits [37:1] (VMID, IPA[47:19])   the entry matches no lookup of its old address, so the request
                                                  misses without a count, the walk fills an invalid way or the PLRU
                                                  victim, PARITY_ERRORS 0
================================================  ==================================================================

A flipped bit in a way whose tag does not match the request changes
nothing for that request, which hits in six cycles and adds nothing.
With one bit flipped in each of two ways of a set, each request that
matches one of them is walked and refilled as above and adds to the
count as the table gives, and a request to a third way of the set that
passes hits and adds nothing.

After a flip in bits [37:1] the failing entry stays in the set until a
fill or a sweep writes its way. A later lookup whose {VMID, IPA page}
equals the flipped tag finds it and misses, and the refill of that
address overwrites it. The count grows by one for each lookup that finds
it before the refill.

A flip in bits [37:1] that makes the tag equal to the tag of another
valid entry of the same set leaves two valid equal tags in the set.
Every translation stays correct, because the lookups of that address
miss and are walked, but whether later lookups hit, and the count they
add, are not specified until the next invalidate. The block's assertion
for two valid equal tags reports this case, so a bench must not inject
it.
