Reset value ECO
===============

After a core reset the decoder stops early by default. CTRL reads max_iter 8, min_iter 2, threshold 24 and early_en 1, the
register ID reads 32'h5CCC_0002 and partition register 4 reads version 16'h0002. No port, register address or field
changes, and a written CTRL acts as before. The change is prepared as patches against the frozen design, to be applied
with ``patch -p1`` from the top of the repository.

=================  =================================================================================================
patch              content
=================  =================================================================================================
``rtl.patch``      reset values of min_iter, threshold and early_en in the register file, ID, and the version of the
                   partition's register 4
``model.patch``    the reference model's default settings follow CTRL after reset, the case generator asks for full
                   decoding where it needs the statistics of 8 iterations, and writes the new case reset_ctrl
``tb.patch``       the testbench's ID, CTRL and version values, a step at the end of test=reset_core, and the files of
                   case reset_ctrl
``doc.patch``      the register table of the interface description and the run table of the verification plan
=================  =================================================================================================

========================  ==============  ==============
register                  before          after
========================  ==============  ==============
ID                        32'h5CCC_0001   32'h5CCC_0002
CTRL after reset          32'h0000_0018   32'h0001_1828
partition register 4      32'h0001_000p   32'h0002_000p
========================  ==============  ==============

In partition register 4, p is the partition's part_id. The frame control's copies of the settings keep their reset
values, since they are loaded from CTRL at every frame start before they are used.

Threshold
---------

The threshold is the smallest value at which early stop with min_iter 2 changes no decision against 8 full iterations, at
that threshold and at every higher one. The specification's section Early stop and final iteration gives no Eb/N0 for the
workload. The workload case of the reference model is at 3.0 dB, where the code starts to decode to low error rates, so
the study takes 2.0, 3.0 and 4.0 dB, 1 dB either side of it. The model's default collision depth is used, because the
decisions do not depend on the depth.

``python3 eco/threshold_study.py`` builds the model, decodes every frame with 3 to 8 iterations and early stop off, and
applies the early-stop rule to the statistics of each frame's 8-iteration run for every threshold from 0 to 255. It then
decodes the chosen threshold with early stop on in the model itself, and exits with status 1 if any decision differs from
8 iterations or if a frame's iterations or decisions differ from those the table predicts. ``--threshold N`` checks
another value, and ``--frames N`` changes the sample.

With the first 200 frames of each point the smallest such threshold is 10, but at 10 frame 3 of seed 13 at 4.0 dB,
outside that sample, changes one decision (its minimum magnitude is 19 after iteration 6, with 2 bit errors left). The
study therefore uses 1,000 frames a point, with the seeds in the table.

======  ====  ===============================  =========================================
Eb/N0   seed  mean iterations at threshold 24  frames changed at threshold 23 (decisions)
======  ====  ===============================  =========================================
2.0 dB  31    8.000                            0
3.0 dB  32    8.000                            0
4.0 dB  33    7.832                            1 (2)
======  ====  ===============================  =========================================

Frames with changed decisions against 8 iterations, over 1,000 frames at each point:

=========  ======  ======  ======
threshold  2.0 dB  3.0 dB  4.0 dB
=========  ======  ======  ======
0          1000    1000    1000
1          0       34      250
2          0       1       93
3          0       0       58
5          0       0       23
10         0       0       5
15         0       0       3
17 to 23   0       0       1
24         0       0       0
=========  ======  ======  ======

No threshold from 24 to 255 changes a decision, and over 4,000 frames at 4.0 dB (seed 33) the smallest threshold is
still 24, with 7.846 iterations in the mean. Threshold 0 stops every frame after 3 iterations. Above threshold 1 early
stop hardly ever acts at 2.0 and 3.0 dB (8.00 iterations in the mean, to two decimals), so the frames at 4.0 dB set the
threshold.

Checks
------

``python3 eco/threshold_study.py`` passes at 24 and fails at 23, where one frame at 4.0 dB changes 2 decisions.

The step added to test=reset_core writes another CTRL value, applies a core reset, reads every CTRL field, ID and register
4 of each partition, and decodes the four frames of case reset_ctrl (4.0 dB, seed 7) without a CTRL write. The model
gives them 8 iterations with the early flag, 8 without it, 7, and 8 with the flag, and the testbench compares their
decisions and status with the model's. The step then repeats after a second core reset. The ring reaches partition
offsets 0 to 3 only, so register 4 is read at offset 0 with the register file's partition address forced to 4.

The patches were applied with ``patch -p1`` to a copy of the repository, and the testbench was built in Verilator as the
depth-7 script builds it, at the default depth. ``python3 model/gen_cases.py`` on the patched copy writes the existing
cases byte for byte as committed.

=====================================  ===============================================  =========  =========  ==========
design                                 result of the 12 runs, in both simulators        Verilator  Verilator  four-state
                                                                                        build      runs       runs
=====================================  ===============================================  =========  =========  ==========
all patches                            12 pass                                          622 s      6 s        42 s
current RTL, patched testbench         test=early, reset_core, reset_ring and           778 s      7 s        35 s
                                       reset_both fail on ID or CTRL, 8 pass
all patches but the partition version  test=reset_core fails in the added step on the   666 s      9 s        48 s
                                       version of partition 0, 11 pass
=====================================  ===============================================  =========  =========  ==========

Times are wall-clock. The Verilator runs went four at a time on the first design and two at a time on the others, whose
builds ran side by side, and the four-state simulator ran one at a time. On the current RTL the added step was also run
first in test=reset_core, where it fails on CTRL min_iter 1 in both simulators. With its register checks taken out it
fails on the first frame's STATUS0 (early flag 0 against the model's 1) in the four-state simulator.

``make eco-bench`` applies the patches to a copy of the committed tree (``build/eco/src``) and runs sign-off's design and
bench checks there. The twelve runs pass (bench, 16 of 16 items), but the design check fails: the added step reaches inside
the design to read partition register 4 (``dut.u_regfile`` at two lines of the patched testbench), which sign-off refuses.
The step must reach the partitions' version through the ports before the ECO is signed off.
