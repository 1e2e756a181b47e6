Design review
=============

The plan was reviewed by working concrete cases through it. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. R1 to R16 are from the review of the architecture. The rows after them
come from a second review of the plan, from the change to lockstep advance, from the ordering models and from the RTL. F1 to
F5 and the density decision D1 come from the review of the floorplan revision, which R30 answers. R31 came from a model-checking
attempt on a surviving mutant. P1 to P6 come from the review of the power recovery of release 1.3, and T1 to T4 from
tests at the top's ports of release 1.3.

===  ==========================================================  ========  ==========================================================  ===========================================================
id   failing case                                                severity  fix                                                         covered by
===  ==========================================================  ========  ==========================================================  ===========================================================
R1   With dec_tready low only the SISOs stopped. The queues      serious   ``run`` gates the clocks of the whole decode pipeline with  test=backpressure (seeds 3 and 11, the second on the early
     drained on, so a queued read returned an older word and               one fixed latency, and the packer has room for the words    case), compared with the model, and the freeze case of the
     inner responses had nowhere to go.                                    produced in it.                                             extrinsic memory's unit testbench against an unfrozen twin
R2   Window 0 started iteration i+1 before window 63's outer     serious   The wrap uses the value of iteration i-2 and equal metrics  test=workload and test=short (first frame after reset),
     alpha of iteration i existed, and read spare bits of an               in iterations 1 and 2, by iteration count. Other values     test=bist (first frame after BIST), the partition's
     older frame, a BIST pattern or X.                                     arrive at least 449 steps ahead.                            boundary assertions, the four-state simulation
R3   A read that waited 3 or 4 cycles in its queue issued in     serious   The row is compared again at issue with the other port's    tracker model (fault 1 reproduces it), the extrinsic
     the cycle when port A wrote the same row, which the macro             write, which is forwarded, and the macro read is            memory's unit testbench in two-state and four-state
     leaves undefined.                                                     suppressed.                                                 simulation with the X-returning two-port macro model, queue
                                                                                                                                       waits 0 to 7 at depths 4, 5 and 8. Real frames at depth 5
                                                                                                                                       contain no such case (the reference model counts them). At
                                                                                                                                       depth 7 the workload frames hold 504 inner reads that meet
                                                                                                                                       their row's queued write as it issues, run at the top by
                                                                                                                                       the depth-7 testbench.
R4   BIST started in mid-traffic overwrote extrinsics and LLRs,  serious   A start closes the input and discards and counts a partial  test=bist
     changed BIST_EN with active macros, and let a half-loaded             frame. The frame in decode, and a frame received whole
     frame finish on March patterns.                                       behind it (R28), finish and the packer drains. BIST_EN
                                                                           changes with 2 idle cycles around it, and BIST exit clears
                                                                           the banks. The input then restarts at beat 0.
R5   With the core in reset a ring request got no answer and     serious   Only req and ack are reset, bundles load while both are     test=reset_core, test=reset_ring, test=reset_both at the
     could run in the core's first cycle after reset. A ring               low, the core acts only after seeing req low once its       minimum length in every cycle of a transfer, with an access
     reset in mid-handshake could capture a changing bundle.               synchronizer has filled, and the node answers status 1      in the first cycle after each reset
                                                                           while the core is in reset.
R6   max_iter written as 3 during iteration 5 was never matched  serious   Settings are copied at frame start, max_iter clamped to 1   test=early (settings written in every iteration)
     and the frame ran past 5,400 cycles.                                  to 8.
R7   One input write per window loaded a frame in 16,384         serious   Boundary values are 24 bits, so decode reads and boundary   test=workload prints each frame's load time
     cycles, far over a frame's decode time.                               writes take 24 of a window's 32 port cycles and input
                                                                           writes the rest. A frame loads in 1,686 cycles while the
                                                                           previous one decodes.
R8   A tap's current could not spread sideways over a            serious   Edge ring joining every TopMetal1 strap end, Metal5 and     the IR-drop runs of both levels and the drop scripts that
     partition, and neither level counted it (about 0.6% over).            Metal3 at the top, partition sources at the strap ends.     add the levels at 1.25 times the power
R9   u_part1 and u_part2 were 160 um apart, against the 40 um    serious   Superseded by R24 and R30: in the revised L the only        the floorplan check in CI (channels, pin edges,
     limit.                                                                channels are those between side-by-side partitions, 40 um,  orientations)
                                                                           and the packer and ring node sit in the hub block.
R10  The L gave the top 54% utilization, not 50%.                serious   Bounding box redrawn, sized again from every synthesis.     the floorplan check, utilization at both levels
R11  The power workload included stall cycles, so its power was  serious   None needed. Continuous decoding includes its stalls, and   the power run's window and the drop report
     below the all-busy figure.                                            the drop report gives the busy fraction.
R12  The early-stop verdict for iteration i comes after the      minor     Decision words are built every iteration and released in    test=early
     first decisions of iteration i+1.                                     the final one, and the deciding step is specified.
R13  A ring read could mix the status of two short frames.       minor     One snapshot with a frame count.                            test=short
R14  Without tlast on beat 511, beats 512 on were written into   minor     Beats past the 512th are never written.                     test=malformed
     the active half.
R15  No estimate held the hold buffers of the SRAM inputs.       minor     Counted in the estimates, byte masks tied high where        synthesis and placement cell counts
                                                                           writes are whole words.
R16  The sketch drew u_part1 taller than the other copies.       minor     Redrawn with one partition size.                            the floorplan check
R17  If the partitions drifted apart by their own stalls,        serious   Not applicable in this design. The partitions advance in    test=early, and the frame control assertion that the
     window 0's decision word of iteration i+1 could be                    lockstep from one advance signal and cannot drift. The      verdict is present when step 64 advances
     complete before the early-stop verdict arrived, so the                verdict is latched at step 64 of the iteration, 30 steps
     word would be held and the packer would wait for ever.                after the statistics leave and 2 before the word leaves.
R18  Per-partition collision stalls of the architecture let      serious   Lockstep advance replaces them. Frame control stalls all    tracker model, the model's vcnt and deadline checks, the
     partitions drift, which cost boundary margins and the                 partitions at once, from virtual queue counters that know   RTL's counter and queue assertions, test=workload,
     early-stop timing.                                                    the occupancy 6 cycles ahead.                               test=early, the extrinsic memory's unit testbench
R19  At COLLISION_DEPTH 2, steps that send 3 requests to one     serious   The depth must be at least 3. The RTL refuses depth 2 at    tracker model with 3 partitions at depth 2, the reference
     queue can never advance, and the decoder hangs.                       elaboration.                                                model's deadlock check, tb/unit/run_depth_check.sh
R20  At a depth of 4, 8 iterations take 5,692 run cycles and a   serious   Closed. The default depth is 5, the smallest whose period   test=workload measures the frame period
     period of 5,696, over the 5,400 target.                               (5,182 cycles) meets the target.
R21  A frame that did not write every word would let a word of   minor     None needed. Every iteration writes all 2,048 words of      message model (fault 3 reproduces it)
     two frames ago pass the flag test.                                    both arrays.
R22  An outer response can wait up to Q - 1 cycles in its bank   minor     Closed. At depth 8 a response of partition 1 arrives after  tb/unit/run_depth_check.sh (depths 2 and 8 refused, 3, 5
     queue and Q - 1 more in its partition's return queue. At              its step, so the RTL refuses depths above 7 at              and 7 elaborate, in Verilator and the four-state
     depths 7 and 8 that bound misses the prefetch distance of             elaboration. At depth 7 the latest response still comes 3   simulator), test=workload and test=backpressure at depth 7
     20 steps.                                                             cycles early. The partition asserts that every a-priori     in the depth-7 testbench, every top-level run at depth 5
                                                                           pair is present when its step executes.
R23  The four bank strips of the hub walled off its logic        serious   The banks stand along the top edge and the notch's          global route of the top, runs top_route-2 and top_route-3
     channels, and only Metal5 and TopMetal1 cross a bank:                 vertical edge, so the hub's logic meets the partitions'
     2,722 nets had 768 tracks into the lower channel                      pin corners and the band directly. Overflow fell to
     (global-route overflow 112,090).                                      22,769.
R24  With 457 signal pins a partition, the corner partition's    serious   The first floorplan widened the channels to 240, 160 and    global route of the top, runs top_route-3 and top_route-4
     nets leave only through two 40 um channels: 526 nets on               120 um. The revised L (R30) gives every partition a pin     (first floorplan) and top_floorplan-2 to top_floorplan-5
     about 183 tracks, and 388 on about 190.                               edge facing the band or the strip, narrows the interface    (revised L)
                                                                           to 240 pins and keeps the channels at 40 um.
R25  During scan shift the SRAM enables and BIST enables are     minor     Each SRAM wrapper holds MEN and BIST_MEN low while          gate-level scan runs of both levels (records gatesim-1 and
     driven from scan flip-flops and follow the shifted                    test_enable (scan_en or test_mode) is high, so the macros   gatesim-2); bench, coverage and mutants after the change
     pattern: one shift of the top made 1,963 bank accesses                stay idle in shift and capture. The functional and BIST
     next to a BIST_EN change.                                             modes see no change.
R26  Long top wires into partition inputs break the antenna      serious   In the revised L every pin edge faces the band or the       antenna check of the top's sign-off, records top_signoff-2
     rule (13 nets at sign-off, ratios up to 1,184 against                 strip, and rows for diodes run along both in front of each  (first floorplan) and top_signoff-3
     200), because the channels hold no row for the diode that             pin run. The first floorplan had them only along top and
     the flow puts beside each input.                                      bottom pin edges, and 16 side-edge nets stayed over the
                                                                           ratio.
R27  A boundary value overwritten before it is read, or its      serious   None needed. A value is complete 417 steps before its       the boundary check bound into every partition, which
     three words read across two iterations, starts a window               read, and the next value for the same window lands after    compares each boundary read with the write of the iteration
     from a value of the wrong iteration. Decisions then differ            the read slot, so a read never sees two values.             that the schedule names and requires each read in its slot
     from the model's only where the metrics have not                                                                                  (five testbench runs), and the partition's own assertions
     converged, so frame compares can miss it.
R28  A BIST start while a frame whose 512 beats had all been     serious   A frame received whole is kept, also while its last beats   test=bist: BIST behind a wholly received frame (both frames
     accepted waited behind the frame in decode discarded that             are still on their way to a partition, and is decoded and   equal to the model, nothing discarded, signatures
     frame and counted it, although the source had seen every              its decisions sent before BIST takes the macros. Only a     unchanged), and BIST starts placed by a search on a frame's
     beat taken.                                                           partly received frame is discarded and counted. The RTL     last beats (whole frames decoded, cut ones counted and
                                                                           has this behaviour.                                         their rest counted as malformed)
R29  A core reset during BIST took BIST_EN low in the same       minor     Macro enables fall with the reset, and BIST_EN, a register  test=reset_core (a core reset at four points of a BIST run,
     instant as every macro enable, one cycle after a BIST                 without reset, holds for the first clk edges of the reset   checked by the bank model and the partition's assertion on
     access, against the datasheet's idle cycles around a                  and falls on the third, so the macros are idle around the   its macros, then registers, bank clearing, a frame and a
     BIST_EN change.                                                       change. No macro word is used across a core reset.          full BIST)
R30  The first floorplan left u_part1 in the outer corner of     serious   The revised L: every partition's pins on one edge facing    track budget (specification, section Floorplan), global
     the L with no edge facing the hub, so at 40 um its nets               the band or the strip, two partitions on each leg with 40   route of the top (records top_floorplan-2 to
     and those of the two edges facing it had about 370 tracks             um channels between them, the hub block with the banks in   top_floorplan-5), the floorplan check in CI, the top's
     for 914 nets (second review of the plan, case 3).                     the outer corner. The channels are 40 um and global         sign-off (record top_signoff-3)
                                                                           routing ends without overflow.
R31  Frame control reloaded its verdict settings whenever the    serious   The settings are taken once, after a frame's start and      test=short, settings change behind a frame of one iteration
     statistics counter stood at 1. Behind a frame of one                  after the final verdict of the frame before it, as the      (11 of 34 trials failed before the fix)
     iteration that is also while the frame's last statistics              specification's early stop section states.
     are on their way, so a frame started then took its
     settings first: the old frame's status was lost and the
     new one's wrong (found by model checking mutant 24).
F1   The band's mouth into a hub block under the notch had       serious   The hub block moved to the outer corner with the banks and  track budget: hub block's edge 25% to 44%, strip 44%
     about 396 usable tracks for some 1,320 partition nets.                meets the band along a horizontal edge of 1,404 um,         (specification, section Floorplan); global route with no
                                                                           crossed by Metal2 and Metal4. The pinch moved to the        overflow (record top_floorplan-5 and the routed top)
                                                                           strip, relieved by the narrowed interface of 240 pins.
F2   Eight banks did not fit along the hub block's two outer     serious   The banks stand as back-to-back pairs in two columns        the floorplan check (each bank facing its partner across an
     edges with their pins toward the logic.                               inside the hub block, each pair's pins facing one logic     open channel, orientations) and global routing (bank
                                                                           channel that opens on the lane and the logic column; the    channels clear, record top_floorplan-5)
                                                                           decision and ring pins lie below that column.
F3   The measured drops (0.238% and 1.48%) added to 1.72%, over  serious   The partitions lie against the outer ring, which feeds      drop estimate on the placed top (record top_ir_l), sign-
     the 1.6% that 2% at 1.25 times the power allows, and the              their TopMetal1 straps at the near end; a drop estimate on  off's drop at both levels with six taps a rail (records
     new split asked the top to fall by 16%.                               the placed top set the taps and a tap where the band meets  top_ir-3, part-signoff-5, top_signoff-5, release-1), make
                                                                           the left edge. With 4 um straps six taps gave 1.322% at     targets-top (ir_total)
                                                                           the top, so the straps of both levels are 12 um wide:
                                                                           0.243% in the partition and 0.839% (VDD) and 1.179% (VSS)
                                                                           at the top.
F4   1.07 mm plus a 40 um channel is 11.06 strap pitches, so     minor     The partition is 1,063.52 um wide, so a partition and its   the floorplan check of both levels (width plus channel in
     the top's straps could not land on both copies of a row.              40 um channel span exactly 11 pitches of 100.32 um.         whole pitches, the top's straps on every partition's strap
                                                                                                                                       pins)
F5   The die-area goal (9.7 mm2 then) was called the outline,    minor     The goal names the bounding rectangle, which is what sign-  sign-off's goals check at both levels (1.17 and 9.85 mm2)
     while the L is about 7.8 mm2.                                         off's die area measures.
D1   Not applying the kit's density rules in the partition's     decision  The rules are judged on the top's merged GDS, which holds   drc of the top's sign-off (record top_signoff-3) and the
     own run was held to be a waiver, and the top cannot reach             every partition shape, so nothing escapes them; a           pending rows of the top's density rules
     them over the rectangle on its own fill.                              partition alone could never pass the global TopMetal2
                                                                           rule. Each partition's fill aims at the top's needs over
                                                                           the L, and windows mostly over the notch and the TopMetal2
                                                                           rule are listed from sign-off's own report. No density
                                                                           check of the project's own.
P1   A queue entry that loads only when it receives a word       serious   Only an entry's data loads on receipt, from an arrival or   the collision queue bench and the queue proof (tb/power,
     never goes empty: with R1 at the head, R2 behind it and no            from its neighbour moving up. The count changes in every    every tag once and in order, valid entries equal pushes
     arrival, R1 issues and the head loads R2, but the second              cycle in which a word enters or leaves.                     less pops); both fail with the entry's valid kept on
     entry keeps its valid state and R2, so R2 issues twice                                                                            receipt; the locked bench at both levels
     with one tag, and after five reads the queue shows full
     for good.
P2   A unit gated by its own mode does not see the mode end: a   serious   A whole-unit gate's enable is the unit's request or busy    the BIST benches of both levels (tb/power): two runs back
     bank BIST gated by BIST_EN never returns to idle, keeps               state, open in the core reset and the cycle after it, so    to back with a macro fault in the second, a run stopped by
     the macros' BIST inputs and reports its old signature in              the gate closes only once the unit is at rest and the unit  a reset and then a frame compared with the model; an
     the next BIST. A serializer gated by its busy flag misses             holds its idle outputs.                                     assertion beside each gate; seeded faults of each kind fail
     the edge that loads its first word.
P3   The locked testbench and the RTL with ECO 1 folded in had   serious   The locked bench is release 1.2's. Tests of the new logic   lock, design and bench at both levels and CI on the first
     to agree, and the new gating logic is invisible at the                are benches of their own, and a mutant that changes only    landing (commit f129cc0); the mutant report (no survivor in
     ports, so its mutants could survive the bench.                        power is proved equivalent.                                 the gating logic of the top's draw; the partition's
                                                                                                                                       survivors in the verification plan)
P4   The gates to watch are those with the deepest tree below    minor     None needed in the design. The report names them.           make gate-report at both corners in func and bist: the
     them, whose clock leads their registers most.                                                                                     partition's BIST gate (4 levels, 144 sinks) has the least
                                                                                                                                       enable setup slack; sign-off's gating slack at every corner
                                                                                                                                       and mode
P5   The breakdown's per-pin figure did not match its groups.    minor     3 to 4 uW a clock pin was an estimate. The record takes     record power-1: 5.17 uW a still flip-flop's clock pin,
                                                                           the figure from sign-off's instance table.                  clock pins and tree 55 % of each level's own power
P6   The top's goal needs savings beyond the bank BIST and the   minor     Synthesis gates every enable group of 8 bits and more at    record power-2, before and after by kind at both levels
     queues, which draw 14.9 mW, not all recoverable while                 the top too, and the partitions leave a margin under their
     entries are valid.                                                    goal.
T1   A partition's own BIST, started from the ring after an odd  serious   No BIST changes the LLR halves, the load half or the frame  test=bist and test=part_bist at depths 5 and 7: own BIST
     number of frames, set that partition's active LLR half                parity. Frame control checks a partition's own start with   after one and after two frames with the next frames against
     back to 1 while the top's load half stayed 1, so the next             the input closed and grants it only in an idle block, else  the model, starts refused during decode, in a partly
     frame's beats waited for the half being decoded and the               it is refused with status 3. The input stays closed until   received frame and during the top's BIST, a top BIST behind
     input stalled after 12 beats. The start also skipped the              the partition reads back not busy, and a top BIST start     an own one; assertions a_own_quiet and a_own_answer
     wait for an idle decoder.                                             meanwhile waits for it.
T2   llr_tready stayed high while a whole frame waited to        serious   A whole frame holds the input from the cycle after its      test=malformed and test=input_hold: three frames back to
     start, so two beats of the next frame entered the skid                tlast is taken until it starts.                             back, the third's first beat taken no earlier than 100
     buffer, and a BIST start then counted them as a partial                                                                           cycles before the first frame's last word
     frame.
T3   A short frame was counted only when its tlast left the      minor     Frames are counted at the input as their tlast is taken,    test=malformed and test=input_hold: a one-beat frame behind
     skid buffer, and a BIST start counted the beats in the                and a BIST start counts a frame that has begun without its  two whole ones, and short frames of 4 to 13 beats swept
     buffer as a partial frame also when they ended a short                tlast.                                                      across a BIST start, COUNTS compared exactly after each
     frame.
T4   A partition's signature registers returned the running      minor     Offsets 1 to 3 read 0 until offset 0 shows done.            test=bist: every partition's signatures read during the
     MISR while its BIST ran.                                                                                                          top's BIST and during a partition's own BIST
===  ==========================================================  ========  ==========================================================  ===========================================================
