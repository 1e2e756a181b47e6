Metal-only changes
==================

A metal-only change (ECO) is made on a level's routed, filled database with spare cells and existing cells reconnected,
no cell added, removed, moved or resized, so that only the metal and via masks are cut again. Release 1.2 was such a
change of release 1.1 (ECO 1: the reset values of CTRL, ID and the partition version). Releases 1.3 and 1.4 are new
base-layer revisions that hold ECO 1's change in their RTL, so no ECO is applied in this checkout. Release 1.2 rebuilds from its own
commit, c1a1244 (see the README).

Method
------

The RTL, model and testbench changes of an ECO are patches in ``eco/``, which ``make eco-src ECO_PATCHES="rtl model tb"``
applies to a copy of the project (``build/eco/src``). The copy takes the tracked files and the untracked ones that git
does not ignore, never ``build/``, whether that is a folder or a link, and its own ``build/`` links to the checkout's
layout folders, which the ECO's sign-off configurations name. Synthesis of the patched RTL in the copy is the reference
that equivalence proves the changed layouts against. Sign-off finds no lock to compare from the copy, so ``eco-src``
fails unless the copy's limits equal the checkout's.

``flow/common/eco_spares.tcl`` loads the level's final database (``ECO_DB``), takes out the metal fill, sources the
level's edit list (``ECO_EDITS``), proves that no cell changed, routes the nets whose pins changed with their old wires
kept, and writes the routed database of a new flow variant, whose fill, report and GDS steps are the flow's own. A spare
is found by query: a cell of a spare cluster of the wanted master whose inputs all lie on a spare tie net and whose
output is free, the nearest one to the register it serves. No tool computes the patch: each edit follows from comparing
the changed registers' input cones in the resynthesised netlist with those of the layout. ``ECO_TIE_WIRES=redo`` reroutes
the spare tie nets that an edit touches, which the top needed (record eco1-1).

Sign-off of an ECO uses a configuration with a ``[frozen]`` table: ``base_layers``, ``pins``, ``pin_order``, ``outline``
and ``clock_tree`` kept, and ``layers`` naming the layers that stay unchanged (TopVia1 to TopMetal2 for ECO 1), since
sign-off holds the layers listed there. Release 1.2's configurations, edit lists and make targets are in commit c1a1244,
and the runs in records eco1-1 and release-3.

Threshold of ECO 1
------------------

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
threshold. ``python3 eco/threshold_study.py`` passes at 24 and fails at 23, where one frame at 4.0 dB changes 2
decisions.

