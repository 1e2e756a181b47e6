Verification plan
=================

The decoder is verified against the bit-exact reference model. The self-checking testbench drives frames from the test cases,
compares every decision word and the status of every frame with the model, and checks the ports and registers as the
interface description states them. Before the memory RTL was written, the ordering rules of the extrinsic memory were
model-checked in two Murphi models (the specification, section Ordering model).

Testbench runs
--------------

=================  ===========================================================================================
run                content
=================  ===========================================================================================
test=workload      back-to-back 8-iteration frames, frame period and load time of every frame, power activity
test=early         early stop at different iterations, settings written in every iteration of a frame
test=backpressure  random dec_tready, results equal to the model's and to the same frames without backpressure
test=bist          BIST started in mid-frame, then frames that must match the model
test=reset_core    core reset alone in mid-traffic at its minimum length, access in the first cycle after it
test=reset_ring    ring reset alone likewise
test=reset_both    both resets, from a random start state and in each cycle of a ring transfer
test=malformed     early and late tlast, beats past 512, discard counts
test=short         one-iteration frames back to back, status snapshots read during them
test=collide       same-row same-cycle reads and writes, with a bank wrapper that returns X for them
=================  ===========================================================================================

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

Every counterexample that the models produced, from seeded faults and from the depth study, is a test case of the bench.
``make model-faults`` reproduces each one and fails if a variant passes.

===========================================================  =========================  ==========================================
case                                                         model and variant          where it is tested
===========================================================  =========================  ==========================================
An outer read issues in the cycle when the inner write of    tracker fault 1,           test=collide with the X-returning bank
the step before writes its row on port A. Without the        messages fault 1           wrapper
compare at issue it returns the undefined macro word.
An inner read finds two queued outer writes to its row and   tracker fault 2            test=collide (queue waits of 3 and 4)
must take the later one.
Admission by the real queue occupancy instead of vcnt lets   tracker fault 3            test=workload (the RTL's queue overflow
6 cycles of decided requests overflow a queue.                                          assertion and the model's vcnt check)
A step that sends 3 requests to one queue of depth 2 never   tracker with 3 partitions  elaboration check of COLLISION_DEPTH >= 3,
advances, and the decoder hangs.                                                        test=workload at depth 3
A response returned with the address of another queued read  messages fault 2           every run (the bench checks otr_raddr
reaches a partition that asked for a different word.                                    against the step's pi)
A frame that leaves a word unwritten lets the word of two    messages fault 3           test=short and test=bist (first frames
frames back pass the flag test.                                                         after reset and after BIST)
===========================================================  =========================  ==========================================
