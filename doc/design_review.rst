.. ============================================================================
.. design_review.rst: review findings of the plan and their cover
.. ============================================================================

==============================
beachcomber-ptw design review
==============================

The plan was reviewed before any design work by working concrete cases
through it step by step. The cases covered area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Only faults that a case
could show were kept. The plan was then fixed, and beachcomber-ptw
specification states the result.

A second pass over the port and register behaviour gave cases S1 to S6.
Their fixes are stated in beachcomber-ptw interface description, and
where a fix there replaces an earlier one, the row of the earlier finding
gives the current fix.

1 Findings
==========

Each finding is given in the following table with its severity, its
failing case, the fix and the test or run that covers it. Testbench runs
are named by their plusargs (test=NAME). The table names the cover and
records no results.

+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| ID    | Severity | Failing case                                 | Fix                                      | Covered by                           |
+=======+==========+==============================================+==========================================+======================================+
| R1    | high     | One bypass stream sends stage-2 hits at full | An entry's place in its stream's order   | test=one_stream (200 back-to-back    |
|       |          | rate. A is in the egress register in cycle 6 | is released when it is handed to the     | requests of one bypass stream, each  |
|       |          | while B is in P5. Under the first rule       | egress, and its parking entry when it    | exactly 6 cycles, 100 per 100        |
|       |          | (direct only when nothing older is in the    | leaves on the east port. P5 sends direct | cycles, one cycle of rsp_ready low). |
|       |          | block and the egress register is free) B     | when the entry is the order head and the | RTL assertion of the six-cycle       |
|       |          | parks and leaves in cycle 9, and every later | two-entry egress skid has room.          | bypass.                              |
|       |          | request parks too, so the latency is 8.      |                                          |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R2    | high     | Streams 0 to 14 send hits every cycle. The   | A stream head that has waited 4 cycles   | test=starve, with a bound on the     |
|       |          | parked results of stream 15 never get the    | gets an egress slot, reserved in P1      | wait of stream 15. make model        |
|       |          | egress, because the direct path always wins. | before acceptance like any internal      | (formal/ptw_pipeline.m), invariant   |
|       |          |                                              | slot.                                    | bounding a ready head's wait.        |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R3    | medium   | A bypass request in P1 loses its slot to a   | Every internal user reserves its slot    | test=background (misses every 50     |
|       |          | walker lookup posted in the same cycle and   | two cycles ahead, and the registered     | cycles beside a bypass stream). RTL  |
|       |          | leaves after 7 cycles, while the release     | req_ready is low in the cycle before a   | assertion of the six-cycle bypass.   |
|       |          | logic assumes a fixed latency.               | reserved slot, so an accepted request    |                                      |
|       |          |                                              | never waits for a slot.                  |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R4    | medium   | Park writes, walk completions, dispatch      | Write ports are written only in P5, and  | RTL assertion of one access per      |
|       |          | reads and replay reads meet on the ports of  | completions travel in a slot of their    | parking macro port per cycle.        |
|       |          | one parking bank in one cycle, with no       | own. The request word's read port serves | test=mixed.                          |
|       |          | arbitration stated.                          | dispatch first, then replay. The IPA of  |                                      |
|       |          |                                              | a request waiting for a stage-2 walk is  |                                      |
|       |          |                                              | kept in its result word.                 |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R5    | low      | After an invalidate, 8 misses of one stream  | The walker merges stage-2 walks of one   | RTL assertion that no set holds two  |
|       |          | each walk the same stage-1 base IPA in stage | {VMID, IPA page} and checks a returning  | valid equal tags. test=invalidate.   |
|       |          | 2 and fill the same tag into all 4 ways.     | miss against the last four fills of its  |                                      |
|       |          |                                              | cache.                                   |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R6    | high     | A (older, slow walk) and B (faults) belong   | Each walk carries its entry number and   | make model (formal/ptw_messages.m).  |
|       |          | to one stream. A terminate arrives while A   | allocation tag, and a completion to a    | test=faults (slow walk ahead of a    |
|       |          | is the head, so A leaves as an abort, B      | freed entry is dropped. A terminate      | faulting one, terminate mid-walk,    |
|       |          | stays stalled, and the late completion of A  | names its entry and tag (S3) and takes   | each trans_id exactly once and in    |
|       |          | writes a freed entry.                        | effect when that entry is the stream's   | order).                              |
|       |          |                                              | head.                                    |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R7    | high     | A walk started during the invalidate sweep   | No request is accepted and no walk is    | test=invalidate (remap, invalidate,  |
|       |          | hits a stale stage-2 entry in a set not yet  | dispatched until the sweep has cleared   | miss during the sweep, stalled       |
|       |          | swept and fills a stale stage-1 entry after  | all sets (S1). Walks in flight at issue  | stream with an old result, all       |
|       |          | the sweep has passed. A stalled stream's     | finish without a fill, and they and      | translations checked against the     |
|       |          | result computed before the invalidate leaves | every parked result computed before      | model with the new tables).          |
|       |          | after resume.                                | issue are walked again.                  |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R8    | medium   | A core reset alone with 12 reads outstanding | rst_core_n is also the reset of the AXI  | test=core_reset (12 reads            |
|       |          | lets the old beat with rid 0 answer the new  | port, so the interconnect drops          | outstanding at 150-cycle latency,    |
|       |          | read of slot 0 after the reset.              | outstanding reads with it. The           | then a miss in the first cycle that  |
|       |          |                                              | testbench's AXI responder resets with    | req_ready allows).                   |
|       |          |                                              | it.                                      |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R9    | medium   | With synchronous reset and clock-gated       | Every clock gate's enable includes the   | Four-state Icarus reset simulation.  |
|       |          | groups, a gated walk slot sees no edge in    | synchronized reset, and each clock runs  | test=core_reset (reset with all      |
|       |          | reset and wakes with unknown state, so       | at least 4 cycles in reset.              | slots waiting, then an invalidate    |
|       |          | axi_arvalid is X after reset.                |                                          | that completes).                     |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R10   | high     | With straps on M5 and M6 and a mesh on M8    | M7 strap pairs about 0.544 um wide every | check_power_grid at floorplan.       |
|       |          | and M9, M6 and M8 both run east-west, so     | 10.8 um join M6 to M8, with the kit's    | signoff grid and ir checks at 1.5 mW |
|       |          | rows and macros are not joined to the M9     | cut pitches.                             | per macro.                           |
|       |          | pins.                                        |                                          |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R11   | medium   | The units sum to 42,000 cells at 12 slots    | WALK_SLOTS is chosen so that the placed  | runs/ records of the first synthesis |
|       |          | and the flow adds 5,000 to 7,000. Choosing   | and repaired count comes nearest to      | and the first placement, with cell   |
|       |          | slots for 48,000 synthesized cells lands at  | 48,000, about 41,000 synthesized, and    | counts by kind.                      |
|       |          | 53,000 to 57,000 placed.                     | confirmed at the first placed run.       |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R12   | medium   | The walker (about 16,000 cells, 2,300 um2 at | The walker gets the whole south band,    | runs/ record of the first placement, |
|       |          | 12 slots) in the band below the caches       | widening under and east of the parking   | region density after global          |
|       |          | (2,800 um2 of rows) would sit at 82%         | macros.                                  | placement at most 60%.               |
|       |          | density.                                     |                                          |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R13   | low      | An outline sized from the synthesized area   | Core area = (synthesized area + 0.073    | Utilization check of the placed      |
|       |          | misses the scan-flop swap (about 660 um2)    | um2 per scan flop + taps + macros) /     | design in CI.                        |
|       |          | and the taps (about 200 um2), so placement   | 0.52.                                    |                                      |
|       |          | starts at 55%, not 52%.                      |                                          |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R14   | low      | If axi_arready or rsp_ready were registered  | These two inputs steer only their output | test=workload, with axi_arready and  |
|       |          | before use, the AR or output transfer would  | register and skid.                       | rsp_ready high on consecutive        |
|       |          | repeat.                                      |                                          | cycles. signoff port budgets.        |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| S1    | high     | Walks started during an invalidate sweep use | From issue until the sweep ends no walk  | test=invalidate.                     |
|       |          | old cache entries and refill sets that the   | is dispatched and every lookup is a      |                                      |
|       |          | sweep has already cleared.                   | miss.                                    |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| S2    | high     | A faulted stream fills its 16 parking        | Per-stream ready outputs                 | test=full_queue.                     |
|       |          | entries. Its next request waits at the west  | (req_stream_ready). A stream whose       |                                      |
|       |          | port for an entry and blocks every other     | entries are all taken stops only itself, |                                      |
|       |          | stream, which can deadlock.                  | and req_ready is never lowered for it.   |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| S3    | high     | A terminate that acts on the oldest faulted  | A terminate names the entry and the      | test=faults.                         |
|       |          | entry can abort a different request from the | allocation tag from the syndrome record, |                                      |
|       |          | one that the hypervisor judged.              | and one with a stale tag is ignored.     |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| S4    | high     | Cache entries survive a core reset and are   | A hardware sweep after every core reset, | test=core_reset.                     |
|       |          | random after power-up, so the first lookups  | with req_ready low until it ends.        |                                      |
|       |          | can hit on stale or random entries.          |                                          |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| S5    | medium   | After a parity mismatch the refill leaves    | Fixed in the frozen RTL. Every fill      | RTL assertion that no set holds two  |
|       |          | the corrupt entry valid beside the new one,  | reads its set first and overwrites a way | valid equal tags. A mismatch needs   |
|       |          | so one set holds two valid equal tags.       | with an equal valid tag.                 | the parity check of the late change. |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| S6    | high     | A table base needs two register writes, and  | Shadow registers and a commit that       | test=registers.                      |
|       |          | a walk dispatched between them uses an       | copies them into the context in one core |                                      |
|       |          | address made of the old and the new base.    | cycle. Each walk keeps the context of    |                                      |
|       |          |                                              | its dispatch.                            |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
