faults-1: four faults of release 1.3 at the top's ports
=======================================================

Four faults of release 1.3's RTL were reproduced at the top's ports and mended in release 1.4 (design review T1 to T4).
Each has a check in the testbench, in test=bist or test=malformed, that also runs alone as test=part_bist or
test=input_hold. The checks ran in the four-state simulator on release 1.3's RTL (commit 999fed5) and on release 1.4's,
at collision depths 5 and 7, each run in 4 to 20 s.

=======================================  ==========================================================================  ========
check                                    on release 1.3's RTL                                                        1.4
=======================================  ==========================================================================  ========
test=bist, depth 5 and 7                 "after one frame: partition 1 signature 2 reads f256a5ef before its BIST    pass
                                         is done (register 0 00000001)"
test=part_bist, signature fix alone      "after one frame: llr_tready high in cycle 9270 while partition 1 BIST      pass
                                         runs"
the same, that check left out            "frame after partition 1 BIST: 12 beats of the frame taken in 40000         pass
                                         cycles, llr_tready last high in cycle 11816" (11302 at depth 7)
test=part_bist from the top's BIST on    "BIST running: partition 0 signature 2 reads 1d580115 before its BIST is    pass
                                         done"
test=malformed, depth 5                  "third frame: first beat taken 2666 cycles before the last decision word    pass
                                         of the first, the second frame still waiting to start" (2382 at depth 7)
test=input_hold, one-beat frame          "one-beat frame just taken: register 06 reads 00000000, expected            pass
                                         00000001"
test=input_hold, short frames at BIST    "short frame of 4 beats, 4 of them taken before a BIST start: COUNTS        pass
                                         reads 00010001, expected 2 malformed and 0 for BIST"
=======================================  ==========================================================================  ========

The later checks of a run were reached on release 1.3 with a copy of the testbench that skips the earlier ones, and the
hang with a copy of release 1.3's RTL in which only the signatures are gated by done. On release 1.4 the third frame's
first beat comes 6 cycles before the first frame's last word, where the second frame starts. The partition's own BIST
takes 3,145 cycles from its start to done.

The first form of the mend required the packer to be empty before a partition's own BIST was granted. The proof of the
packer's surviving mutant (``make mutant-proof``) then failed its induction, because the mutant's empty flag now reached a
second place. The packer holds only decision words, which a partition's BIST does not touch, and 16 run cycles after a
frame's last step none of its words is left in a partition, so the condition went; the proof passes with the invariant
admitting the two new states of frame control.

Sign-off's mutant checks on release 1.4's RTL and testbench: at the top 29 of 30 (96.7 %) and 18 of 20 in control (90 %),
with the survivors 25, 93 and 109 proved before. Release 1.3's testbench left two new mutants of frame control alive, 94
(the refusal while another BIST runs inverted) and 100 (a partition's own BIST held as ended at once), which the new checks
catch. At the partition 26 of 30 (86.7 %) and 17 of 20 (85 %). Its survivors are the six proved before (``make
mutant-proof-part`` passes on release 1.4's RTL) and 3, bit 31 of the inner alpha signature read stuck at 0, which the
fault-free signature 79bdded4 cannot show. The partition BIST bench in ``tb/power`` now reads every signature register
against its engine's, with its stuck bit moved from bit 41 to bit 42 of row 37 so that the faulty signature, d1c757b4, has
bit 31 set; the seeded fault part_signature_bit_stuck fails it. Coverage at the top is 98.68 % of lines and 97.70 % of
branches.

The depth-7 and boundary builds of the testbench with these checks had not finished after 35 minutes at -Os in a first
release run, which was stopped. At -O0 each script builds and runs in about two minutes.
