Verification plan
=================

The decoder is verified against the bit-exact reference model. The self-checking testbench drives frames from the test cases,
compares every decision word and the status of every frame with the model, and checks the ports and registers as the
interface description states them. The extrinsic memory has its own unit testbench, which reaches the rare orderings that
real frames do not produce. Before the memory RTL was written, the ordering rules of the extrinsic memory were model-checked
in two Murphi models (the specification, section Ordering model).

Testbench runs
--------------

The testbench has twelve runs, the most that sign-off's bench takes. Each takes a test, a seed and optionally a case, and must
pass in the four-state simulator and in Verilator.

=================================  ========  ====================================================================================
run                                case      content
=================================  ========  ====================================================================================
test=workload, seed 1              workload  back-to-back 8-iteration frames, load time of every frame, frame period measured
                                             from tlast to tlast against the model's, the power window (first beats of
                                             frames 2 and 5, three whole periods)
test=early, seed 2                 early     early stop at different iterations, settings written in every iteration of a frame,
                                             register checks, pass-through latency of packets for other nodes
test=backpressure, seed 3          noisy     random dec_tready and a stall of 3,000 cycles, results equal to the model's
test=backpressure, seed 11         early     the same on the early-stop frames
test=bist, seed 4                  noisy     BIST with the decoder idle, while a frame decodes and the next is half loaded,
                                             while a frame decodes and the next is received whole, and started near the
                                             last beat of a frame, equal signatures in every run, the frames after each
                                             BIST; then a partition's own BIST (test=part_bist, below)
test=reset_core, seed 5            short     core reset alone in mid-traffic at its minimum length, in every ring cycle of a
                                             transfer, access in the first cycle after it, status 1 during it, and at four
                                             points of a BIST run
test=reset_ring, seed 6            short     ring reset alone likewise, packets sent during it neither answered nor passed on
test=reset_both, seed 7            short     both resets from a random power-up state (Verilator random reset), together and
                                             overlapping either way
test=malformed, seed 8             noisy     early and late tlast, beats past 512, discard counts, good frames in between;
                                             then the input's hold and counts (test=input_hold, below)
test=short, seed 9                 short     one-iteration frames back to back, status snapshots read all the time, then the
                                             settings change behind a frame of one iteration (below)
test=workload, seed 12             high_snr  four 8-iteration frames at 6 dB Eb/N0 without bit errors, whose magnitudes reach
                                             the bits of the running minimum that noisier frames leave unused
test=bist_fault, seed 10           noisy     BIST with a stuck bit in bank B2 that fails, then BIST once the bit is repaired,
                                             which passes, a frame after each
=================================  ========  ====================================================================================

The bank macro model takes a stuck bit from plusargs. ``+sram_fault=TEXT`` selects every instance whose hierarchical name
contains TEXT, and ``+sram_fault_row``, ``+sram_fault_bit`` and ``+sram_fault_value`` (default 0 each) place the bit. Only BIST
reads see it, so decoding is unaffected, and the model repairs it when BIST_EN falls after the first BIST run. The run
test=bist_fault names ``g_bank[2].u_bank.u_array_b`` (bank B2), row 300 and bit 5, stuck at 0.

In every BIST run without a stuck bit, in test=bist, test=reset_core and the second BIST of test=bist_fault, the
testbench requires the fail bit of the BIST register to read 0 at every poll from the start until done is set, as the
interface description states (section Registers). The run with the stuck bit checks fail only once done is set. On a
copy of the RTL in which a start loads fail from done instead of clearing it, test=reset_core fails in Verilator with
"BIST register 00000005 right after a start". The fail flag mutant (109 before the settings fix) fails test=bist_fault (see
Coverage and mutants).

For the current RTL all twelve runs pass in Verilator and in the four-state simulator, and test=workload measures a frame period
of 5,182 cycles, equal to the model's. test=part_bist and test=input_hold run the checks that test=bist and test=malformed
end with on their own, which the depth-7 script uses.

Reset values of releases 1.2 to 1.4
-----------------------------------

ECO 1 changed the reset values of CTRL, ID and the partition version (interface description, section Registers), and
releases 1.3 and 1.4 hold them in their RTL. At the end of test=reset_core the testbench writes another CTRL value, applies a core reset, reads every CTRL field and ID, and decodes the
four frames of case reset_ctrl (4.0 dB, seed 7) without a CTRL write, comparing their decisions and status, iterations
and early flag included, with the model's. The model gives them 8 iterations with the early flag, 8 without it, 7, and 8
with the flag. The step then repeats after a second core reset.

The ring reaches partition offsets 0 to 3, so the partition version is tested at the partition's own ports by
``tb/part/sccc_part_regs_tb.sv``, an extra bench of the partition's sign-off configuration, run with ``+version=0002``. For each part_id it resets the
partition, reads register 4 through the cfg port and expects ``{version, 14'h0, part_id}``, with the version from
``+version`` (16'h0001 when absent), and reads register 0 and an unused address as 0. On release 1.1's RTL it passes with the
default and fails with ``+version=0002``, and on release 1.2's RTL it passes with ``+version=0002``, in Verilator and in the
four-state simulator.

Directed tests
--------------

Some cases of the design review need a particular order of events, which these tests set up. Each is part of a run above or
has a script of its own.

=================================  ========================  ====================================================  ========
test                               where                     checks                                                result
=================================  ========================  ====================================================  ========
BIST behind a frame received       test=bist                 A frame decodes and the next is received whole when   pass
whole (R28)                                                  BIST starts. Both frames equal the model's, COUNTS
                                                             shows no discard, the signatures equal those of an
                                                             idle BIST.
BIST start on the last beats of a  test=bist                 BIST is started a number of beats before the end of   pass
frame (R28)                                                  a frame, found by a search (16 to 64 beats, 7
                                                             starts). A frame whose last beat was taken is
                                                             decoded, one cut short is counted in COUNTS and its
                                                             rest in the malformed count. The search ends with
                                                             the frame kept at 18 beats and cut at 19.
core reset during BIST             test=reset_core           A core reset of the minimum length at 1/8, 3/8, 5/8   pass
                                                             and 7/8 of a BIST run. The bank model flags no
                                                             access next to a BIST_EN change. llr_tready rises
                                                             517 cycles after the release, the BIST, signature,
                                                             partition BIST, status and count registers read 0,
                                                             CTRL its defaults, the next frame equals the
                                                             model's, and a later BIST gives the signatures of an
                                                             undisturbed one.
BIST after a failed one            test=bist_fault           The first BIST, with a stuck bit in bank B2, ends     pass
                                                             with done and fail set, the signature of B2 differs
                                                             from the other seven, which agree, and the
                                                             partitions pass. In the second, fail reads 0 at
                                                             every poll until done is set, and the run ends with
                                                             fail clear and every signature equal to that of the
                                                             good macros in the first. The frame after each
                                                             equals the model's. Without the stuck bit the run
                                                             fails at the first BIST.
settings change behind a frame of  test=short                After a core reset, frame A (max_iter 1) freezes      pass
one iteration                                                with its decisions in the packer (dec_tready low),
                                                             CTRL takes frame B's settings (max_iter 2), and B
                                                             loads all but its last beat. The last beat is
                                                             released from 24 cycles before to 8 after A's tlast,
                                                             and once before A resumes (34 trials). Both frames'
                                                             words and status equal the model's, and FRAMES and
                                                             COUNTS agree. On the RTL before the fix, 11 of 34
                                                             trials missed: A's status was never posted and B's
                                                             came with the wrong sum.
boundary values (R27)              run_boundary_check.sh     see Boundary value check                              pass
=================================  ========================  ====================================================  ========

Before the RTL kept a frame received whole, the first test failed with "1 of the two frames received before the BIST start
were not decoded before BIST ended", and a start 27 beats before the end of a frame left a frame received whole undecoded.
The settings test was written after a model-checking attempt on mutant 24 found that frame control took the next frame's
settings for its verdict while the last statistics of a one-iteration frame were still on their way (the specification,
section Early stop and final iteration, asks for the settings of the frame that produced them). Frame control now takes a
frame's settings once, after its start and after the final verdict of the frame before it. Every trial in which B started 6
to 8 cycles after A's last advance failed before the fix. With B's max_iter at 4 or 8 (cases made with the model, not kept),
the partitions and frame control also disagreed on the number of iterations and most of B's words were wrong.
Before the BIST_EN registers held through the first edges of a core reset, the reset test failed at its first point, where
the bank model saw port A accessed within one cycle of a BIST_EN change.

Collision depth
---------------

The RTL serves collision depths 3 to 7 and refuses 2 and 8 at elaboration. ``tb/unit/run_depth_check.sh`` elaborates
``sccc_top`` at depths 2, 3, 5, 7 and 8 in Verilator and in the four-state simulator. Depths 2 and 8 must stop with the error
that names ``COLLISION_DEPTH``, the others must elaborate, and all ten cases do. With the check for depth 8 removed from a
copy of the RTL, the script reports depth 8 as not refused. Verilator reports the error as a warning, so a build with
``-Wno-fatal``, as sign-off's, goes on past it. ``make unit`` runs the script after the extrinsic memory unit testbench.

At the default depth of 5 no read is forwarded from a write queue and no same-row access meets on the two ports of a bank in
the frames of any case (the reference model counts them). At depth 7 the workload case holds 504 inner reads per frame that
meet the queued outer write of their row as it issues, and take its data. The testbench takes the depth from the define
``SCCC_COLLISION_DEPTH``, which only a second testbench gives, so that the design's own testbench keeps the default. Its
vectors are in ``tests/cases/depth7/``, written by ``python3 model/gen_cases.py --depth 7 --out tests/cases/depth7``
(decisions and LLRs as at depth 5, periods and run cycles of depth 7).

=============================================  ==========================================================  ========
run, depth 7                                   content                                                     result
=============================================  ==========================================================  ========
test=workload, seed 1, case depth7/workload    back-to-back frames, period 4,668 cycles as the model's     pass
test=backpressure, seed 3, case depth7/noisy   random dec_tready and long stalls, a core reset while       pass
                                               frozen
=============================================  ==========================================================  ========

Both runs fail when the inner read no longer takes the issuing head of the write queue, a fault with which the same two runs
at depth 5 pass. Sign-off's mutant build cannot set the design's parameter from a second testbench, so these runs have a
script of their own, ``tb/unit/run_depth7_bench.sh``, which ``make bench-extra`` and ``make signoff`` run in Verilator with
test=part_bist and test=input_hold besides the two runs above. Its build, like that of the boundary value check, takes about
16 minutes, within the 3,600 s time-out of both scripts. They are not part of CI. The orderings of every depth are also
covered by the unit testbench below.

Release 1.3
-----------

The locked testbench runs unchanged on release 1.3's RTL, at both levels with the same logs as on release 1.2's RTL
(16 of 16 and 13 of 13 bench items, 5,182 cycles a frame) and in the four-state simulator. The clock gates, the queue
entries that load only on receipt and the data registers that load with their valid are not visible at the ports, so they
have benches of their own in ``tb/power`` (``make power-bench``, 48 s, in CI):

==========================  =================================================================================  ========
bench                       checks                                                                             result
==========================  =================================================================================  ========
collision queue             one queue at depth 5 with a tag in every word: two words and then no arrival on    pass
                            every pair of ports, fill to the depth and drain with no arrival, a queue held
                            full, a reset with words inside and 20,000 random cycles. Every cycle the valid
                            entries are contiguous from the head and equal pushes less pops, each holds the
                            expected tag, and no tag issues twice (design review P1)
queue proof                 the same properties by k-induction on the queue module alone, unbounded            proved
partition BIST              at the partition's ports: a BIST, a second one straight after it with a stuck      pass
                            bit in a macro, which must fail, a BIST stopped by a reset, and a full one that
                            gives the first run's signatures (P2); the signature registers read 0 while
                            busy and their engine's signature once done
top BIST                    through the ring: a frame, a BIST, a second one with the stuck bit of bank B2,     pass
                            which must fail, a frame, a BIST stopped by a core reset, a frame, a full BIST
                            and a frame, every decision word compared with the model's (P2)
==========================  =================================================================================  ========

Each whole-unit gate has an assertion in the RTL that its enable is low only while its unit is at rest, which every bench
run checks. Removing one term at a time from each of the eight enables made its assertion fire. ``make power-bench-faults``
seeds the fault classes of design review P1 and P2 into copies of the RTL: a queue entry that keeps its valid state on
receipt (the queue bench and the proof fail), a bank or partition BIST gated by its mode or with its phase kept, and a
serializer gated by its busy flag (the BIST benches fail). A bank BIST gated by BIST_EN alone passes the top bench, since
frame control holds BIST_EN until every bank unit is idle and a core reset clears the units, so only the gate assertion
guards that enable.

The gate-level scan and reset runs (``make gatesim``) shift every chain at its traced length with the gates' test enables on
``scan_en`` or ``test_mode``. Sign-off's equiv and rtl checks compare the layouts with the gates' test enables held at 0 as
scan_en is, and the placed partition is proved equal to the RTL with the synthesis hints (``make equiv-part``).
``make gate-report`` ranks every gate's enable setup and hold slack at both corners in func and bist with the buffer levels
and sinks below each gate (design review P4).

Release 1.4
-----------

Release 1.4 mends four faults of release 1.3 that tests at the top's ports found (design review T1 to T4). The checks are
part of test=bist and test=malformed, so the twelve runs stay, and each also runs alone as test=part_bist or
test=input_hold. All pass at depths 5 and 7 in Verilator and in the four-state simulator, and each fails on release 1.3's
RTL in the four-state simulator with the message given.

==========================  =================================================================================  ==========================================
check                       content                                                                            on release 1.3's RTL
==========================  =================================================================================  ==========================================
partition's own BIST (T1)   after a core reset, one frame, then partition 1's own BIST (status 0, busy seen,   "partition 1 signature 2 reads f256a5ef
                            llr_tready low at every read while busy, then done), a frame, partition 2's own    before its BIST is done"; with the
                            BIST after two frames and two more frames, every word against the model; a start   signature fix alone, "llr_tready high in
                            refused (status 3, register 0 unchanged) while a frame decodes and while a frame   cycle 9270 while partition 1 BIST runs",
                            is partly received; a start refused during the top's BIST; a top BIST started      and without that check "12 beats of the
                            during partition 2's own BIST, which reads busy at once and gives the signatures   frame taken in 40000 cycles"
                            of a BIST from reset; the own BIST's signatures equal the top BIST's
whole frame holds the       CTRL 8 iterations without early stop, three frames back to back: the third         "first beat taken 2666 cycles before the
input (T2)                  frame's first beat is taken no earlier than 100 cycles before the first frame's    last decision word of the first" (2,382
                            last decision word (6 cycles at depth 5)                                           at depth 7)
short frame counted as      a one-beat frame offered 100 cycles after two whole frames: COUNTS reads 1 once    "register 06 reads 00000000, expected
taken (T3)                  its beat is taken, and still 1 after a BIST                                        00000001"
short frames at a BIST      short frames of 4 to 13 beats at full rate, offered so that their tlast is taken   "COUNTS reads 00010001, expected 2
start (T3)                  from 6 cycles before to 3 cycles after the input closes for a BIST start; COUNTS   malformed and 0 for BIST"
                            compared exactly after each
signatures until done (T4)  every partition's offsets 1 to 3 read while the top's BIST runs and while a        "partition 0 signature 2 reads 1d580115
                            partition's own BIST runs read 0 until that partition's offset 0 shows done        before its BIST is done"
==========================  =================================================================================  ==========================================

The workload test prints the window of sign-off's power check, from the first beat of frame 2 to that of frame 5. The source
never drops llr_tvalid, so each first beat is taken as the frame before starts, and the test fails unless the first beats are
equally spaced. In sign-off's run the window is 61.401 to 190.961 us, three periods of 5,182 cycles.

Coverage and mutants
--------------------

Sign-off measures coverage and mutants over the twelve runs, with ``signoff run signoff/sccc_top.toml --only
lock,design,bench,coverage,mutants`` (the checks of ``make bench``). On release 1.4's RTL and testbench:

======================  ===============================  ======
measure                 result                           bar
======================  ===============================  ======
lines                   98.68 % (release 1.3: 98.37 %)   90 %
branches                97.70 % (release 1.3: 97.58 %)   90 %
mutants, all            29 of 30 caught (96.7 %)         85 %
mutants, control logic  18 of 20 caught (90 %)           70 %
======================  ===============================  ======

Two further mutants of the draw were set aside by sign-off's rule (a RAM's idle pins). Three survive (24, 93 and 109),
and each is proved equivalent to the RTL (``make mutant-proof``, in CI). Release 1.3's RTL changes the draw: the packer
mutant is 25 there (the recipe ``24`` of ``tools/mutant_proof.sh`` makes the same edit by its text and proves it), 93 and 109
are the same mutants, and the set-aside ones are 11 and 21. The two new misses of coverage are the register-4 and default
arms of the partition BIST's read data, which only the partition's register bench reaches. No mutant of the new gating
logic survives the twelve runs. Release 1.4's start of a partition's own BIST drew two mutants in frame control that
release 1.3's runs left alive, 94 (the refusal of a start while another BIST runs inverted) and 100 (a partition's own
BIST held as ended at once), and the checks that test=bist ends with catch both. The draw is otherwise unchanged.
The settings fix of frame control (section Directed tests) added a register there, which changed the draw: the read register
mutant of the bank BIST engines, 108 before, is now 109, and the mutant that was 109 (a BIST start no longer clears the fail
flag) is no longer drawn. The figures above are the same before and after the fix. Mutant 22, which survived the ten runs, is
caught by the high-SNR run, and the fail flag mutant was caught by the BIST fault run:

=======  ============================================  ====================================================================
mutant   change                                        finding
=======  ============================================  ====================================================================
22       bit 6 of partition 0's running minimum of     It shows only where partition 0 holds an iteration's smallest
         mag inverted                                  magnitude, or where the minimum reaches 64, and the cases of the ten
                                                       runs have min_mag 10 or less. Case high_snr/workload holds the
                                                       workload's frames at 6 dB (min_mag 136 to 174), written by ``python3
                                                       model/gen_cases.py --case workload --ebn0 6 --out
                                                       tests/cases/high_snr``. On it the run test=workload, seed 12 passes
                                                       on the RTL in Verilator and in the four-state simulator, and fails
                                                       at the first frame's STATUS1 (min_mag 8f, model ae) on a copy of the
                                                       RTL with the mutant in both, as it does with sign-off's own build of
                                                       the mutant. Sign-off's mutant check now counts it caught.
24       the packer counts as empty whenever           Proved equivalent by ``tools/mutant_proof.sh 24 WORKDIR`` (about a
         dec_tvalid is low                             minute). The mutant differs only where frame control is in B_EMPTY
                                                       with stats_idle while a word waits in the packer and dec_tvalid is
                                                       low, which needs a decision word arriving after the 16 run cycles of
                                                       flush, or a gap in the packer's windows. The guard check, in which
                                                       the RTL and the mutant packer and frame control on free inputs
                                                       differ only after that state, is proved by PDR. That the state
                                                       cannot be reached was undecided by PDR after 900 s and after 1,400
                                                       s, with the partitions, advance control, LLR input and receivers
                                                       around the RTL pair. The script instead proves an invariant of 52
                                                       clauses over those registers by induction: the partitions' step
                                                       counters against frame control's, the iteration and statistics
                                                       counts and the verdict settings against where the statistics word is
                                                       on its way, the window tags of the decision words, contiguous valid
                                                       slots in the packer, and the work left when BIST flushes. It holds
                                                       for 12 steps from reset, is kept by every step (k = 3) and excludes
                                                       the guard's condition. A simulation of the same model from reset
                                                       reaches B_EMPTY with valid slots and idle statistics, every clause
                                                       holding. On a copy of the RTL with frame control's settings reload
                                                       of release 1.0 the induction fails, and with the flush clause
                                                       weakened the invariant no longer excludes the condition. A first
                                                       form of the invariant failed on the RTL of release 1.0 at its
                                                       settings clause, which was the fault of design review R31.
93       frame control takes the statistics inputs     Proved equivalent by ``tools/mutant_proof.sh 93 WORKDIR`` (about 2
         also while frozen                             minutes). The equivalence tool had given no answer within 600 s even
                                                       on the packer, frame control and receivers behind model senders, so
                                                       the script runs four model checks with Yosys and ABC's PDR instead,
                                                       every register starting at zero and test_mode and scan_en held at 0.
                                                       The guard check puts the RTL and the mutant packer and frame control
                                                       on the same free inputs, and they differ only after stat_in_valid
                                                       has been high while run is low. The freeze check shows that run
                                                       falls only three cycles after a decision word was taken in a run
                                                       cycle. The sender check shows, on four partitions whose inputs,
                                                       decisions, magnitudes and macro outputs are free, that the decision
                                                       and statistics senders load in the same run cycles and at least 8
                                                       run cycles apart. The event check replaces the partitions by senders
                                                       that load at such events and shows that no statistics word completes
                                                       one or two run cycles after a decision word. A freeze in the cycle
                                                       after a statistics load would need such a decision word, so the
                                                       guard's condition is unreachable. All four pass. The guard check
                                                       finds a difference when the mutant copy loads stat_in_min only while
                                                       frozen, and the event check finds a trace with events 2 run cycles
                                                       apart. As cover checks, a load of both senders, a freeze and a
                                                       statistics word completing with a decision word are all reached. In
                                                       the four-state simulator, over the twelve runs, a checker bound into
                                                       the top saw stat_in_valid high while frozen in no cycle.
109      a bank BIST engine's read register loses its  Proved equivalent by ``tools/mutant_proof.sh 109 WORKDIR``, which
         reset                                         makes the mutant from the RTL by an edit, synthesizes the engine
                                                       behind the core reset synchronizer (test_mode 0) and proves it equal
                                                       to the RTL engine from two clocked reset cycles (12 s). The
                                                       synchronizer keeps the engine in reset across at least one clk edge,
                                                       at which the register takes the cleared read_port. With the
                                                       synchronizer bypassed in a copy of the RTL the proof fails, because
                                                       a reset pulse between two edges leaves the register set.
(109)    a BIST start no longer clears the fail flag   Drawn before the settings fix only. A start clears fail in the idle
         (before the settings fix)                     state of frame control, and the mutant keeps the old value there.
                                                       After a failed BIST, fail then
                                                       reads 1 from the next start until the engines finish, and from then
                                                       on the mutant and the RTL agree. In the RTL, too, fail reads 1 while
                                                       busy once the engines of a failing run have finished, so only a run
                                                       in which no macro fails tells them apart. The second BIST of
                                                       test=bist_fault is such a run, and the testbench requires fail to
                                                       read 0 at every poll until done is set, as the interface description
                                                       states (section Registers). On a copy of the RTL with the mutant the
                                                       run fails while that BIST is busy ("BIST register 00000005: fail set
                                                       before done in a run without a faulty macro") in Verilator and in
                                                       the four-state simulator, and it passes on the RTL in both.
                                                       Sign-off's mutant check counts the mutant caught by test=bist_fault,
                                                       seed 10.
=======  ============================================  ====================================================================

Mutants of the partition
------------------------

Sign-off's mutant check of the partition (``signoff run signoff/sccc_part.toml``) places each mutant in partition 0 of the
testbench's runs and in the partition's extra bench. On the RTL of release 1.3 it caught 27 of the 30 mutants drawn over all
modules (90 %, bar 85 %) and 17 of the 20 in control logic (85 %, bar 70 %). Nine mutants were set aside by sign-off's rule and
redrawn, and its report counts one more set aside over all modules and one proved equivalent in control logic. The six
survivors change nothing that the partition's ports show in the functional and BIST modes as the top runs them, so no bench
was added for them. Each is proved equivalent to the RTL by ``tools/mutant_proof.sh part-N WORKDIR`` (``make mutant-proof-part``, a step of ``make signoff`` and not of CI; all six in about 7
minutes at one thread). The partition's mutants are named
part-N there, because the numbers of the top's draw are in use.

Every recipe makes its mutant from a copy of the RTL by an edit that fails when its text is no longer found, and only a proof
that ends with exit 0 counts. Mutants 15 and 28 change only what scan mode selects. Their recipes synthesize the partition
with the mutant, the registers kept by name, and prove the netlist equal to the RTL with the synthesis hints, scan_en and
test_mode held at 0, as the placed partition is proved. The four others are proved with Yosys and ABC's PDR on models that
place the mutant's unit beside the RTL partition on the same signals. Every register starts at zero, test_mode and scan_en
are 0 and every other input is free. Where the claim alone is not inductive, the check also claims lemmas that say where
the two designs may differ. The equivalence checker gave no answer on mutant 105 (the partition, about 500 s in each of
the modes replace and reset) and on mutant 103 (the BIST unit alone, 536 s). With ``MUTANT_PROOF_WRONG=1`` each edit makes a
change that a port does show instead, and every recipe then fails.

=======  ============================================  ====================================================================
mutant   change                                        finding
=======  ============================================  ====================================================================
14       the inner alpha unit also reads its macro     The data of the extra read reach the read pair at step 31, and steps
         at backward step 30                           0 and 1, the only ones before the pair loads again, take the last
                                                       pair from registers. After a core reset in those steps the counter
                                                       restarts at step 12 of the lead-in, where the SISO takes the read
                                                       pair, but no window is written before step 35. The recipe proves
                                                       that the SISO's outputs other than its extrinsic values never
                                                       differ, and these only within three steps of a differing
                                                       alpha_back. In the partition, with both designs' reads of the
                                                       macro, the writes to it agree, no window is written within three
                                                       steps of a differing alpha_back, and the BIST engine takes equal
                                                       read data (about 4 minutes). The partition checks cover the port
                                                       sequences in which the decoder does not step while the partition's
                                                       own BIST holds the macros, no macro is accessed next to a BIST_EN
                                                       change (assertion a_macros_quiet) and frames start only at rest
                                                       (assertion a_start_position). Without the first rule PDR finds a
                                                       trace that steps the decoder while BIST_EN is high, so that the
                                                       functional read at step 0 is lost and the extra read's data reach
                                                       the SISO. The top never steps a partition during its BIST. A
                                                       partition's own BIST is granted only with no frame in decode,
                                                       loaded or received, and the input stays closed until it ends
                                                       (assertion a_own_quiet), so the case cannot arise at the top's
                                                       ports. With the
                                                       read of step 28 moved to step 30 both partition checks fail.
15       the LLR macro's enable is no longer held low  It differs only while test_enable is high, in scan shift and
         while test_enable is high                     capture. The netlist of the mutant is proved equal to the RTL with
                                                       test_mode and scan_en at 0 (about 10 s). With the enable held by
                                                       test_enable instead of its inverse the proof reports a difference
                                                       at the macro's MEN pin.
28       test_mode no longer in the test enable, so    It differs only in capture (test_mode 1, scan_en 0), which is not a
         only scan_en opens the clock gates and holds  timed mode and is not simulated. Proved as 15 (about 10 s). With
         the macros                                    test_mode inverted in the test enable the proof reports a
                                                       difference.
90       the decision word shifts at every step, not   A window's 32 outputs come on consecutive steps, so the 31 shifts
         only with a valid output                      before a word is sent are the same in both designs. Proved on the
                                                       partition with the mutant's result unit beside the RTL's, decisions
                                                       and magnitudes free (about a minute), for frames that start only at
                                                       rest (assertion a_start_position). The lemmas: each stage of the
                                                       output pipeline holds the next index of the window, and the word's
                                                       bits of the window so far agree. With the first index of a window
                                                       not shifted in, the check fails.
103      the inner alpha BIST engine's busy falls      The inner and outer alpha engines have the same size and start
         once its pipeline is empty, while it still    together, so the outer one's busy covers the inner one's where the
         runs                                          sequence waits for the engines, and done is read only with the
                                                       finished flag. Two checks of the BIST unit on free inputs (about a
                                                       minute): in the RTL the two engines' control runs in step, no
                                                       engine starts while one is busy, and finished means that every
                                                       engine is done; while these hold, the mutant unit's outputs equal
                                                       the RTL's, with lemmas on the inner engine's busy and done. With the
                                                       change in the LLR engine instead, whose busy falls last, the second
                                                       check fails.
105      start is never reset                          The register then differs from the RTL's only from a core reset up
                                                       to the next run cycle, which loads it before adv can rise. start is
                                                       read only as step_valid && start (the active half and the LLR unit)
                                                       and by the sequencer on the step clock, which ticks outside reset
                                                       only with step_valid. The recipe adds the mutant's register beside
                                                       the RTL's and proves the two equal wherever start is read (about
                                                       15 s). With the added register on the free clock the check fails.
=======  ============================================  ====================================================================

The checks with conditions (14, 90) claim nothing for port sequences that break the partition's own assertions or, for 14,
that step the decoder during its BIST. That the three places named for 105 are the only reads of start was read from the
RTL, not checked by the tool. Sign-off's mutant check still counts the six as survivors.

On release 1.4's RTL the partition's mutant check caught 26 of 30 (86.7 %) and 17 of 20 in control logic (85 %). The six
above keep their numbers, and ``make mutant-proof-part`` proves them again. The seventh survivor, 3, holds bit 31 of the
inner alpha macro's signature read at 0. The fault-free signature is 79bdded4, whose bit 31 is clear, and the testbench has
no fault in a partition macro, so no run can show it. The partition BIST bench in ``tb/power`` has one: its second run has
a stuck bit at row 37, bit 42 of the inner alpha macro, which gives the signature d1c757b4, and it reads every signature
register against its engine's own signature. On a copy of the RTL with the mutant (``make power-bench-faults``, fault
part_signature_bit_stuck) it fails with "second BIST: register 2 reads 51c757b4, engine signature d1c757b4". Sign-off's
count still has 3 as a survivor, since that bench is not part of its draw.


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

Boundary value check
--------------------

The top-level testbench cannot look inside the design, so the boundary values that a partition keeps in the spare bits of its
LLR macro are checked by a separate checker, ``tb/unit/sccc_boundary_check.sv``, which ``tb/unit/sccc_boundary_bind.sv``
binds into every ``sccc_part``. It sees only the partition's ``fc_run``, ``fc_adv`` and ``fc_start`` inputs and the pins of
the LLR macro, and counts the steps as the partition registers them.

A decode read of a spare word within 4 steps of its place in the step table (section Partition of the specification) is a
boundary read, and the iteration that it serves follows from its slot. The last write of that word in the frame must be the
one of the iteration that the table of section Boundary values names, so a value overwritten before its read, a value not yet
written and a read whose three words come from two iterations all fail. Every such read of every iteration that the frame
runs must take place, checked one iteration later and at the frame's end. The checker also compares the spare bits read with
those written, and requires boundary writes to be masked to bits 63:48 of words 0 to 5 of the half being decoded, and input
writes to be masked to bits 47:0 of the other half. Boundary reads fall 0 to 1 steps after their place in the table.

``tb/unit/run_boundary_check.sh`` builds the testbench with the checker in Verilator and runs five of its runs, on its own
and outside ``make unit``. A run passes with the testbench's pass line and a pass line from each partition. On the RTL of the narrowed partition interface:

===========================  ======================  ========
run                          boundary reads checked  result
===========================  ======================  ========
test=workload, seed 1        16,266                  pass
test=early, seed 2           7,024                   pass
test=backpressure, seed 3    21,362                  pass
test=bist, seed 4            35,243                  pass
test=short, seed 9           826                     pass
===========================  ======================  ========

The checker was seen to fail on three faults seeded into a copy of the RTL, in every run that reached them:

===============================================  ====================================================================
fault                                            first failure
===============================================  ====================================================================
the alpha pair leaves after forward step 15      the partition's own assertion (boundary value read before it
instead of 31, so it lands inside the read       arrived). With the RTL's assertions left out of the build: window 4
slot of the window after                         alpha word 0 read for iteration 2 holds the value written in
                                                 iteration 2, expected the one of iteration 1, while words 1 and 2
                                                 of the same read held iteration 1
a received value is stored one window too far    window 1 alpha word 1 read for iteration 2 holds the value written
on                                               in iteration 0, expected the one of iteration 1
alpha words 1 and 2 are read from the forward    window 4 alpha word 1 was not read in its slot for iteration 2
window instead of the next one
===============================================  ====================================================================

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

The RTL refuses depth 2, which hangs, at elaboration (see Collision depth).
