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

The read-ahead replay change of beachcomber-ptw specification, section
14, was reviewed in the same way from the specification and the
interface description, and gave cases RA1 to RA9. Their section numbers
are those of the specification unless the interface description is
named. Cases of a direct send against a result read ahead, the head
meeting the replay pointer at the tag wrap, a fault, resume or terminate
with results read ahead, a core reset, two hand-offs in one cycle, the
six-cycle bypass and the drain rate after a 2-cycle stall showed no
fault. A cover marked as a listed miss names a test that fails on the
frozen RTL.

The constraints, flows and records of release 1.1 were reviewed as a
block owner's hand-off, which gave cases F1 to F5. The work that mends
them and adds spare cells for metal-only changes was reviewed in the
same way before it began, which gave cases T1 to T5. Run 018 is the
build of release 1.2.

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
| RA1   | high     | Stream 0 has results a and b in the hand-off | A result read before issue leaves as it  | test=invalidate, read-ahead trials 0 |
|       |          | queue, and the egress register and skid are  | is. The sweep ends only when every       | to 2 (four results of stream 1       |
|       |          | full with rsp_ready low, when an invalidate  | translation in the egress register, the  | parked behind a full egress,         |
|       |          | is issued. Section 7.2 lets a and b leave as | skid, the read register or the hand-off  | rsp_ready high for 1 to 3 cycles     |
|       |          | they are, but the sweep end of section 7.4   | queue at issue has left on the east      | after the sweep steps, new tables    |
|       |          | and of interface section 5.1 waits only for  | port, and a hand-off clears the entry's  | after the sweep).                    |
|       |          | the egress register, the skid and the read   | mark of owing a walk. Sections 7.2 and   |                                      |
|       |          | register, and section 5.1 walks a and b      | 7.4 and interface section 5.1 give this  |                                      |
|       |          | again instead. After the 128 sweep steps     | one list.                                |                                      |
|       |          | rsp_ready is high for the three cycles in    |                                          |                                      |
|       |          | which the egress contents leave, then low,   |                                          |                                      |
|       |          | so the sweep ends with a in the egress       |                                          |                                      |
|       |          | register. a and b leave after sweep_busy     |                                          |                                      |
|       |          | falls, translated from the old tables, and   |                                          |                                      |
|       |          | their entries still owe a walk.              |                                          |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| RA2   | high     | Stream 3's head result is written at edge    | No pick is made in the cycle after       | test=invalidate, read-ahead trials 3 |
|       |          | i-1 while the skid is full, and an           | issue, whose summary was registered      | to 18 (hits of stream 1 offered from |
|       |          | invalidate takes effect at edge i. The       | before the issue took effect.            | 8 cycles before to 7 cycles after    |
|       |          | summary registered at edge i still shows     |                                          | the write, so one is written around  |
|       |          | that result, and the pick of section 7.2     |                                          | the issue).                          |
|       |          | uses the summary alone, so the arbiter reads |                                          |                                      |
|       |          | it in cycle i. It was not in the read        |                                          |                                      |
|       |          | register at issue, so the sweep does not     |                                          |                                      |
|       |          | wait for it, and as in RA1 it leaves after   |                                          |                                      |
|       |          | sweep_busy falls with a translation from the |                                          |                                      |
|       |          | old tables.                                  |                                          |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| RA3   | medium   | All 8 walk slots are free. Streams 1 to 7 of | A read goes ahead of walk dispatch when  | make model (formal/ptw_pipeline.m),  |
|       |          | bank 0 send 8 stage-1 misses on edges 0 to   | the arbiter holds no result, and after   | which reaches the case. test=starve, |
|       |          | 7, which park in cycles 4 to 11 and are      | it otherwise. A lone head then waits for | own-head trials 0 to 7 and 16 to 23  |
|       |          | dispatched in cycles 5 to 12. A terminate at | no dispatch, and a dispatch that loses   | (misses of streams 9, 11 and 13      |
|       |          | edge 4 marks the faulted head of stream 0,   | still waits one cycle. Section 5.5       | dispatched around the replay of      |
|       |          | also in bank 0 and the only stream waiting.  | states the rule.                         | stream 15), which do not reach it at |
|       |          | Section 5.5 orders the request-word port by  |                                          | the ports.                           |
|       |          | a replay launch into a reserved slot, which  |                                          |                                      |
|       |          | a read ahead no longer is. Taken as any      |                                          |                                      |
|       |          | other launch, the read of stream 0 loses to  |                                          |                                      |
|       |          | dispatch until cycle 13, and the abort is    |                                          |                                      |
|       |          | transferred at edge 16, 12 cycles after it   |                                          |                                      |
|       |          | became ready, against the 8 of interface     |                                          |                                      |
|       |          | section 4.2.                                 |                                          |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| RA4   | medium   | Streams 1 to 15 send hits every cycle and    | Interface section 4.2 counts the wait    | test=starve, bound of interface      |
|       |          | rsp_ready is high. A terminate at edge 0     | from the edge that writes the head's     | section 4.2 in the slow-head rounds, |
|       |          | marks the faulted head of stream 0 for       | result or marks its abort to the edge of | the direct trials and the own-head   |
|       |          | abort. The count of section 5.4 finds it in  | its transfer, and gives 10 cycles. The   | trials 8 to 23.                      |
|       |          | the summary in cycle 1, so the reservation   | reservation keeps using the registered   |                                      |
|       |          | is posted then, req_ready is low in cycle 2, | summary, so no logic is added to the     |                                      |
|       |          | and the reserved slot is in P1 in cycle 3    | path of section 10.3.                    |                                      |
|       |          | and in P5 in cycle 7. The hand-off loads the |                                          |                                      |
|       |          | egress register at edge 8 and the abort is   |                                          |                                      |
|       |          | transferred at edge 9. Counted as interface  |                                          |                                      |
|       |          | section 4.1 counts latency, the wait is 9    |                                          |                                      |
|       |          | cycles against the 8 of section 4.2, which   |                                          |                                      |
|       |          | states neither its start nor its end.        |                                          |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| RA5   | low      | Stream 0 alone has one result ready, and P1  | A reservation counts as a free egress    | test=starve, direct trials 0 to 15   |
|       |          | to P4 hold hits of other streams. The        | cycle from the cycle in which it is      | and 24 to 51 (req_ready low in at    |
|       |          | arbiter posts a reservation in cycle 1. In   | posted, and a free slot in P5 counts in  | most one cycle for one parked        |
|       |          | cycle 2 that slot is not yet in P1, so the   | the cycle in which it takes the oldest   | result). It failed on commit 9273122 |
|       |          | count of section 5.4 still finds no free     | held result (section 5.4).               | in all 44 trials.                    |
|       |          | egress cycle and posts a second one. Both    |                                          |                                      |
|       |          | slots reach P5, one of them empty, so two    |                                          |                                      |
|       |          | requests are refused where one would do.     |                                          |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| RA6   | low      | For a stream read in the cycle before,       | The rule reads the entry at the moved    | test=full_queue, drain of stream 3   |
|       |          | section 7.2 takes the entry after the        | pointer, one past the entry that the     | (15 parked results across the entry  |
|       |          | pointer. The read has already moved the      | summary shows, when that entry is        | wrap, one a cycle).                  |
|       |          | pointer, so read literally the rule skips an | allocated and its result is done.        |                                      |
|       |          | entry. Entry 12 is read in cycle 14 and the  |                                          |                                      |
|       |          | pointer moves to 13, entry 14 is read in     |                                          |                                      |
|       |          | cycle 15, and entry 13 is left behind its    |                                          |                                      |
|       |          | younger entry.                               |                                          |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| RA7   | low      | Entry 4 of stream 0 in the read register     | The read register and the hand-off queue | test=starve, slow-head rounds and    |
|       |          | meets a direct send of stream 1 in cycle c   | form one first-in first-out queue, and   | direct trials 16 to 23 (several      |
|       |          | and waits in the hand-off queue, while entry | only its oldest result is handed to the  | parked results of one stream beside  |
|       |          | 5 is read into the read register. In cycle   | egress.                                  | direct sends).                       |
|       |          | c+1 no direct send takes the egress.         |                                          |                                      |
|       |          | Sections 7.2 and 13.2 do not say which of    |                                          |                                      |
|       |          | the two is handed off, so entry 5 can leave  |                                          |                                      |
|       |          | ahead of entry 4.                            |                                          |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| RA8   | medium   | Section 13.1 says that both models pass with | The pipeline model takes the rules of    | make model (formal/ptw_pipeline.m    |
|       |          | the rules of the specification, but section  | sections 5.4 and 7.2 as stated, and the  | and formal/ptw_messages.m, with the  |
|       |          | 13.3 gives the pipeline model one launch     | message model holds results read ahead   | seeded faults of section 13.1).      |
|       |          | register, a launch only when the slot        | at an invalidate. Section 13.3 lists     |                                      |
|       |          | entering P5 cannot send direct and a         | only what is left out, and each          |                                      |
|       |          | reservation after 4 cycles of wait. The      | counterexample becomes a bench scenario. |                                      |
|       |          | hand-off queue, the third read, the          |                                          |                                      |
|       |          | free-cycle count, the summary lag and an     |                                          |                                      |
|       |          | invalidate against results already read are  |                                          |                                      |
|       |          | in neither model, so RA1, RA2, RA6 and RA7   |                                          |                                      |
|       |          | lie outside both.                            |                                          |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| RA9   | low      | Section 14 gives a rise of about 0.15 points | Section 14 states a rise of 0.18 points  | Utilization check of the placed      |
|       |          | in starting utilization. The 47.2 um2 added  | to 52.2%. The outline stays as frozen.   | design in CI.                        |
|       |          | by the two units over the 29,131.6 um2 core  |                                          |                                      |
|       |          | is 0.16 points, and the scan swap of the 80  |                                          |                                      |
|       |          | new flip-flops (5.8 um2) makes it 0.18, from |                                          |                                      |
|       |          | 52.05% to 52.24%.                            |                                          |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| F1    | high     | The shift constraints of release 1.1 made    | Shift times both clock pins on the       | Sign-off timing of shift at SS and   |
|       |          | the tester's one clock two asynchronous      | tester's one clock: the same period and  | FF (run 018), with the lockup step's |
|       |          | clocks and cut hold between them both ways,  | edges and no clock-to-clock exception,   | slack in the run record.             |
|       |          | so chain 0's step from the clk_reg flops     | each pin keeping its name so that its    |                                      |
|       |          | through its lockup latch into the clk_core   | port budgets count from its own tree.    |                                      |
|       |          | flops had no hold check. A latch left out    | Only the request synchronizer's first    |                                      |
|       |          | would miss hold by 148 ps at FF, and one     | stage and the access copies of the       |                                      |
|       |          | clocked from the capture flop's net by 146   | register bridge are excepted, by pin,    |                                      |
|       |          | ps, and both passed timing.                  | bounded at 1,111 ps with hold cut. The   |                                      |
|       |          |                                              | repair, ECO and margin stages repair     |                                      |
|       |          |                                              | hold in shift where shift alone needs    |                                      |
|       |          |                                              | it.                                      |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| F2    | high     | The ECO route took the clock tree's spacing  | Each ruled tree net is routed with a     | make clock-insertion: the ECO's      |
|       |          | rule off every tree net, so new signal wires | copy of its rule that keeps the double   | clk_core insertion over the frozen   |
|       |          | could run at minimum spacing beside the      | spacing from M4 up, where the tree runs, | block's register clock pins within 3 |
|       |          | tree. In run 013 the clk_core tree of        | and the default spacing on M1 to M3,     | ps of the frozen block's at SS and   |
|       |          | ptw_top_eco arrived 10 to 15 ps later than   | where the tree's own wires broke the     | FF; run 018 met it at FF and missed  |
|       |          | the frozen block's, and its root net gained  | rule when read back. The rules go back   | it at SS by up to 1.9 ps, a listed   |
|       |          | 2.25 fF of coupling.                         | on after the route. The DRT-1231 retry   | miss. eco_route.rpt.                 |
|       |          |                                              | never takes the wire off a net that      |                                      |
|       |          |                                              | reaches a clock pin.                     |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| F3    | medium   | The frozen block signed off at +1.3 ps of    | A margin round on the extracted wires of | Sign-off of ptw_top (run 018): no    |
|       |          | hold at FF with 7 endpoints under 6 ps, and  | the ECO round's database (flow stage     | endpoint under 6 ps of hold at FF or |
|       |          | a top that times the block flat reads hold   | 5_2_margin): setup to a 15 ps aim by     | 10 ps of setup at SS.                |
|       |          | inside it a few picoseconds worse.           | threshold flavour only, hold to a 10 ps  |                                      |
|       |          |                                              | aim at FF with a delay buffer in front   |                                      |
|       |          |                                              | of each leftover endpoint, then hold in  |                                      |
|       |          |                                              | shift.                                   |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| F4    | medium   | The CI entry point only checked that tools   | The CI entry point installs the Debian   | CI on a clean clone with an empty    |
|       |          | were present. The ECO bench applies its      | packages that the landing checks use     | HOME (718 s); the install step tried |
|       |          | patches with GNU patch, which a machine      | when one is missing, non-interactively,  | with two packages reported missing.  |
|       |          | without it lacks, so CI failed there instead | and fails when the install fails. The    |                                      |
|       |          | of installing it.                            | tools of the machine image are checked   |                                      |
|       |          |                                              | by name.                                 |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| F5    | low      | The README held 16 KB of run history, showed | The README gives the design, one picture | Sign-off of ptw_top and ptw_top_eco  |
|       |          | run 010's layout and listed the drain rate   | of the released database, the targets    | (run 018), goal                      |
|       |          | as a target that no sign-off configuration   | against both databases' results and a    | bench_drain_rate_pct.                |
|       |          | held.                                        | short status. The history is in the run  |                                      |
|       |          |                                              | records. Both sign-off configurations    |                                      |
|       |          |                                              | hold bench_drain_rate_pct of at least 95 |                                      |
|       |          |                                              | as a goal.                               |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| T1    | high     | Timing shift as one clock puts a hold check  | The access copies join the request       | Sign-off timing of shift at SS and   |
|       |          | on the D pins of the register bridge's       | synchronizer's first stage in the shift  | FF (run 018).                        |
|       |          | clk_core access copies, fed from the clk_reg | exceptions, by pin, bounded at 1,111 ps  |                                      |
|       |          | hold registers. The scan flop keeps its D    | with hold cut, since a scan flop loads   |                                      |
|       |          | hold arc with scan_en high, and at FF each   | SI and never samples D while scan_en is  |                                      |
|       |          | misses by about 140 ps, while no repair      | high. The repair and margin stages time  |                                      |
|       |          | stage read the shift constraints.            | shift too.                               |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| T2    | high     | Spare registers break scan whichever way     | Spare registers are SDFHx1 scan flops    | Spare check of both databases and    |
|       |          | they are made: added after the stitch they   | made before the stitch, clocked from the | make spare-check-fail; scan shift    |
|       |          | are on no chain, added before it with the    | clk_core port net (clk_reg by the        | simulation of both databases (run    |
|       |          | clock left open the stitch stops, and non-   | bridge), SE on scan_en and D tied, and   | 018).                                |
|       |          | scan spares would let a fix add a register   | stitched and balanced like any flop. The |                                      |
|       |          | outside the chains.                          | spare check holds D tied and QN driving  |                                      |
|       |          |                                              | only the chain successor, and the spare  |                                      |
|       |          |                                              | list names each flop's chain and place.  |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| T3    | high     | A mix drawn from the netlist at global       | Each island holds 6 BUFx2 delay cells,   | Beachcomber-ptw specification,       |
|       |          | placement has no delay cells, yet a metal-   | sized from release 1.1's hold repair     | sections 15.2 and 15.3; spare list   |
|       |          | only fix cannot place any, and at FF         | (chains of at most 3 in front of a       | of both databases.                   |
|       |          | clk_core arrives 164 to 300 ps while the     | register or macro pin, for each of its 2 |                                      |
|       |          | SRAM inputs need about 50 ps of hold. No     | flops), and the two islands by the       |                                      |
|       |          | clk_reg register stood near the bridge.      | register bridge hold 2 clk_reg flops.    |                                      |
|       |          |                                              | The histogram comes from release 1.1's   |                                      |
|       |          |                                              | routed netlist.                          |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| T4    | medium   | The ECO adds 17 flops behind a new clock     | Insertion is compared over the frozen    | make clock-insertion on both         |
|       |          | gate that arrive about 100 ps after their    | block's own register clock pin list, the | databases (run 018); own-checks-bad, |
|       |          | neighbours at FF, so the tree's maximum      | same in both databases, with the new     | case insertion_late.                 |
|       |          | moves whatever the route does. The DRT-1231  | sinks reported apart. The retry judges a |                                      |
|       |          | retry took the wires off tree leaf nets not  | tree net by its pins (a clock pin, or a  |                                      |
|       |          | typed CLOCK.                                 | buffer or inverter that feeds one), not  |                                      |
|       |          |                                              | by its signal type. The tapped leaves    |                                      |
|       |          |                                              | carry no rule in this tree and are       |                                      |
|       |          |                                              | routed again like any changed net.       |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| T5    | low      | A drain-rate goal in the frozen block's      | The goal is in both configurations, and  | Sign-off of both databases (run      |
|       |          | configuration alone never reaches the ECO    | each database's spare list is a rebuilt  | 018), rebuilt views.                 |
|       |          | database that the cluster owners integrate,  | view in its configuration.               |                                      |
|       |          | and a spare list outside the rebuilt views   |                                          |                                      |
|       |          | could go stale at a release.                 |                                          |                                      |
+-------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
