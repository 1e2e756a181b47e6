ECO 1
=====

After a core reset the decoder of release 1.2 stops early by default. CTRL reads max_iter 8, min_iter 2, threshold 24 and
early_en 1, ID reads 32'h5CCC_0002 and partition register 4 reads version 16'h0002. No port, register address or field
changes, and a written CTRL acts as before. Release 1.2 is release 1.1 changed in its metal and via layers alone: spare
cells and existing inverters are reconnected on release 1.1's routed, filled databases, and no cell is added, removed,
moved or resized.

The checkout stays release 1.1, which make builds as before. The changed RTL, model and testbench are patches that make
applies to a copy of the tracked files (``build/eco/src``), where the resynthesised netlist is the reference of the
equivalence check and sign-off runs the ECO's configurations.

=================  =================================================================================================
patch              content
=================  =================================================================================================
``rtl.patch``      reset values of min_iter, threshold and early_en in the register file, ID, and the version of the
                   partition's register 4
``model.patch``    the reference model's default settings follow CTRL after reset, the case generator asks for full
                   decoding where it needs the statistics of 8 iterations, and writes the new case reset_ctrl
``tb.patch``       the testbench's ID and CTRL values, a step at the end of test=reset_core, and the files of case
                   reset_ctrl
=================  =================================================================================================

The partition's version is tested at its own ports by ``tb/part/sccc_part_regs_tb.sv`` with ``+version=0002``, the extra
bench of the partition's ECO configuration (verification plan, section Release 1.2). The interface description gives
both revisions' reset values, and the specification's section Early stop and final iteration the threshold study.

Make targets
------------

=======================  ==========================================================================================
target                   does
=======================  ==========================================================================================
``eco-src``              the patched copy, with links to the checkout's layouts, and a check that its limits
                         equal the checkout's
``eco-synth``            synthesis of the patched RTL at both levels, in the copy
``eco1-part``            the partition's edits on release 1.1's final database, routing, fill, final report, GDS,
                         front-end fill, timing and the views for the top
``eco1-top``             the top's edits likewise, with the ECO'd partition's views, and the merge with its GDS
``eco1-part-signoff``    sign-off of ``signoff/sccc_part_eco1.toml`` in the copy
``eco1-top-signoff``     sign-off of ``signoff/sccc_top_eco1.toml`` in the copy
``eco1-checks``          scan shift and four-state reset, flat timing, clock report and targets on the ECO's layouts
``views``                the hand-off views of release 1.2, from the ECO'd top
=======================  ==========================================================================================

``make signoff`` runs them after release 1.1's steps.

The edits
---------

``flow/common/eco_spares.tcl`` loads the level's final database, takes out the metal fill, sources the level's edits
(``flow/part/eco1.tcl``, ``flow/top/eco1.tcl``), proves that no cell changed, routes the nets whose pins changed, and
writes the routed database of the flow variant ``eco1``, whose fill, report and GDS steps are the flow's own. A spare is
found by query: a cell of a spare cluster of the wanted master whose inputs all lie on a spare tie net and whose output is
free, the nearest one to the register it serves. No tool computes the patch. Each edit was derived by comparing the
changed registers' input cones in the resynthesised netlist with those of release 1.1, and sign-off's equivalence check
proves the result against the resynthesised netlist.

==========================  =====================================================  ==========================================
register                    change of its input cone                               edit
==========================  =====================================================  ==========================================
u_bist.cfg_rdata[16]        the term of request_addr == 4 (VERSION bit 0) goes     spare mux2: address 4 ? 0 : old cone
u_bist.cfg_rdata[17]        the term of request_addr == 4 (VERSION bit 1) comes    spare mux2: address 4 ? 1 : old cone
u_regfile.rsp_rdata[0]      the term of a taken request for address 0 (ID bit 0)   spare nand2 gives the select, low for that
                            goes                                                   request; mux2: select ? old cone : 0
u_regfile.rsp_rdata[1]      the same term comes (ID bit 1)                         spare mux2: select ? old cone : request
u_regfile.min_iter[0]       reset 1 to 0: no longer stored inverted                its Q inverter moves to D
u_regfile.min_iter[1]       reset 0 to 1: stored inverted                          its D inverter moves to Q
u_regfile.threshold[3,4]    reset 0 to 1: stored inverted                          its D inverter moves to Q
u_regfile.early_en          reset 0 to 1: stored inverted                          its D inverter moves to Q
==========================  =====================================================  ==========================================

The decodes exist in release 1.1's netlists: ``_10248_`` is request_addr == 4 in the partition, and at the top
``_02038_`` is the request taken and ``_02191_`` address 0. Every flip-flop of the library resets to 0, so synthesis keeps
a register that resets to 1 inverted, with an inverter at Q and the complement of the next state at D, as release 1.1 has
min_iter[0] and the resynthesised netlist has the four new ones. Each changed CTRL bit keeps its flip-flop, and the one
inverter it has moves to the other side. Scan-in pins stay on the flip-flop's own output, so no chain inverts. The
registers keep the names of release 1.1. The records eco1-part-1 and eco1-top-1 give the spares used, the nets rerouted
and the figures of the runs.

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
threshold. ``python3 eco/threshold_study.py`` passes at 24 and fails at 23, where one frame at 4.0 dB changes 2
decisions.

Testbench
---------

The step added to test=reset_core writes another CTRL value, applies a core reset, reads every CTRL field and ID, and
decodes the four frames of case reset_ctrl (4.0 dB, seed 7) without a CTRL write. The model gives them 8 iterations with
the early flag, 8 without it, 7, and 8 with the flag, and the testbench compares their decisions and status with the
model's. The step then repeats after a second core reset. ``python3 model/gen_cases.py`` on the patched copy writes the
existing cases byte for byte as committed.

Before the ECO was made, the patched testbench was run in both simulators: all twelve runs pass on the patched RTL, and on
release 1.1's RTL test=early, reset_core, reset_ring and reset_both fail on ID or CTRL. ``make eco-bench`` runs sign-off's
design and bench checks on the patched copy.
