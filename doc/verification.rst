Verification plan
=================

The decoder is verified against the bit-exact reference model. The self-checking testbench drives frames from the test cases,
compares every decision word and the status of every frame with the model, and checks the ports and registers as the
interface description states them. The extrinsic memory has its own unit testbench, which reaches the rare orderings that
real frames do not produce. Before the memory RTL was written, the ordering rules of the extrinsic memory were model-checked
in two Murphi models (the specification, section Ordering model).

Testbench runs
--------------

The testbench has ten runs. Each takes a test, a seed and optionally a case, and must pass in the four-state simulator and in
Verilator.

=================================  ========  ====================================================================================
run                                case      content
=================================  ========  ====================================================================================
test=workload, seed 1              workload  back-to-back 8-iteration frames, load time of every frame, frame period measured
                                             from tlast to tlast against the model's
test=early, seed 2                 early     early stop at different iterations, settings written in every iteration of a frame,
                                             register checks, pass-through latency of packets for other nodes
test=backpressure, seed 3          noisy     random dec_tready and a stall of 3,000 cycles, results equal to the model's
test=backpressure, seed 11         early     the same on the early-stop frames
test=bist, seed 4                  noisy     BIST with the decoder idle, then while a frame decodes and the next is half
                                             loaded, equal signatures in both runs, the frames after each BIST
test=reset_core, seed 5            short     core reset alone in mid-traffic at its minimum length, in every ring cycle of a
                                             transfer, access in the first cycle after it, status 1 during it
test=reset_ring, seed 6            short     ring reset alone likewise, packets sent during it neither answered nor passed on
test=reset_both, seed 7            short     both resets from a random power-up state (Verilator random reset), together and
                                             overlapping either way
test=malformed, seed 8             noisy     early and late tlast, beats past 512, discard counts, good frames in between
test=short, seed 9                 short     one-iteration frames back to back, status snapshots read all the time
=================================  ========  ====================================================================================

For the current RTL all ten runs pass in Verilator, and test=workload measures a frame period of 5,182 cycles, equal to the
model's.

There is no run for same-row accesses or forwarded reads. At the default depth of 5 no read is forwarded from a write queue
and no same-row access meets on the two ports of a bank in the frames of any case (the reference model counts them), and the
testbench cannot set the depth. These orderings are covered by the unit testbench below.

Extrinsic memory unit testbench
-------------------------------

The unit testbench drives ``sccc_ext_memory`` directly with planned and random request streams and checks every response
against its own model of the value rule. It runs five units side by side: depth 4, a twin of that unit frozen at random,
depth 5, depth 8, and depth 2 frozen at random. The two-port macro model returns X for a same-row read and write in one
cycle, so a missing suppression shows in four-state simulation. ``scripts/run_unit_benches.sh`` runs it in Verilator and in
the four-state simulator, and fails unless both end with a pass line and report no assertion.

=====================================  ==========================================================================
case                                   result of both simulations
=====================================  ==========================================================================
a, same-row read and write in a cycle  321 responses checked, 0 failed, queued reads by wait 0 to 7
b, inner read at a queued write's      184 responses checked, 0 failed, writes by wait 0 to 7
issue
c, newest queued write                 384 responses checked, 0 failed, 116 with two writes in one T-cycle
d, T-cycle edges                       656 responses checked, 0 failed
e, latency                             40 responses checked, 0 failed, every lone read answered after 7 cycles
f, write visibility                    765 responses checked, 0 failed
g, freeze                              21,649 responses checked, 0 failed, run cycles equal to the unfrozen unit
random traffic                         52,714 responses checked, 0 failed, 2,132 queue forwards
=====================================  ==========================================================================

Ordering model results
----------------------

========  ==========================  ==========  ==========  ========
model     configuration               states      rules       run time
========  ==========================  ==========  ==========  ========
messages  2 partitions, 2 rows, Q 2   1,859,303   8,373,989   85 s
tracker   2 partitions, 2 rows, Q 2,  13,733,710  63,500,509  108 s
          DELAY 3
========  ==========================  ==========  ==========  ========

Both report no error. The figures are from ``make model`` on 4 threads.

Counterexamples and their tests
-------------------------------

Every counterexample that the models produced, from seeded faults and from the depth study, has a test in RTL simulation or
in the reference model. ``make model-faults`` reproduces each one and fails if a variant passes.

===========================================================  =========================  ==========================================
case                                                         model and variant          where it is tested
===========================================================  =========================  ==========================================
An outer read issues in the cycle when the inner write of    tracker fault 1,           unit testbench case a, with the
the step before writes its row on port A. Without the        messages fault 1           X-returning macro model
compare at issue it returns the undefined macro word.
An inner read finds two queued outer writes to its row and   tracker fault 2            unit testbench cases b and c (queue waits
must take the later one.                                                                of 3 and 4 included)
Admission by the real queue occupancy instead of vcnt lets   tracker fault 3            every top-level run (the RTL's queue
6 cycles of decided requests overflow a queue.                                          overflow and counter assertions), the
                                                                                        model's vcnt check
A step that sends 3 requests to one queue of depth 2 never   tracker with 3 partitions  the reference model's deadlock check at
advances, and the decoder hangs.                                                        depth 2
A response returned with the address of another queued read  messages fault 2           every top-level run (the partition checks
reaches a partition that asked for a different word.                                    otr_raddr against the step's pi)
A frame that leaves a word unwritten lets the word of two    messages fault 3           test=short and test=bist (first frames
frames back pass the flag test.                                                         after reset and after BIST)
===========================================================  =========================  ==========================================

The RTL's elaboration check accepts depths 2 to 8, so it does not reject the depth that hangs.
