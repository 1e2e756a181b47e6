Own target scripts, first run
=============================

Four of the requirements' targets are not measured by sign-off: the static
drop of both levels together at 1.25 times the power, the absence of
TopMetal2, the spare cells, and the starting utilization with the channels
between partitions. Each has a script under ``scripts/targets/`` that ends on
one PASS or FAIL line with its figure. ``make targets-part`` and
``make targets-top`` run them for a level and end with a summary, and
``make targets-bad`` runs each script on small generated inputs, clean and
damaged, from ``tests/cases/targets_bad/``.

How each target is measured
---------------------------

Sign-off solves the drop of each rail at the workload's power, not at 1.25
times it. The partition's PDN log gives 39.5 mW as its total power, the same as
the power check's ``power_mw`` of 39.497 mW, and the per-instance powers that
its solver script sets add up to that figure. The script therefore scales both
levels' drops by 1.25. If a level's drop was already solved at 1.25 times the
workload's power, it is left unscaled. The partition's drop is the same in all
four copies, so it is added to the top's drop at the copy where that drop is
worst. The top's own worst point is also held against 2 % of the 1.2 V supply.
A sign-off report whose DEF or GDS has changed since the run fails as stale.

TopMetal2 is layer 134 in the kit's layer properties, and every purpose of
that layer counts. When a shape is found, TM2.bR is measured with the values
in the kit's rule deck (5 um spacing next to a line wider than 5 um, along a
parallel run over 50 um).

Spare cells are those that the spare scripts name ``spare_N_*``, with N the
cluster. Their share is taken of all standard-cell area except fill, decap and
taps. A flip-flop's distance is measured from its centre to the centroid of
the nearest cluster.

Utilization is measured on the floorplan database, after the scan swap and
before placement adds spares and buffers. A target given in whole percent is
met when the figure rounds to it (for example, 53.5 % to 54.5 % for 54 %). At
the top, the own area is the core minus the notch and the four partitions. The
notch is the hard placement blockage in the die's upper right corner. The top
needs its .odb, because a DEF carries no core area.

Results
-------

=================  =================================  ================================================  =======
Target             Input                              Figure                                            Verdict
=================  =================================  ================================================  =======
ir_total           partition sign-off (sign-8)        partition 0.25 % VDD, 0.21 % VSS, at 1.25 times   FAIL
                   and top sign-off                   power 0.31 % and 0.27 %; top IR report missing
tm2 part           eco_final.gds                      10,640 TopMetal2.filler (134/22) shapes, no       FAIL
                                                      drawn ones, so no TM2.bR marker
tm2 top            merged top GDS                     missing                                           FAIL
spares part        eco_final.def                      1.65 % in 63 clusters, farthest flip-flop         PASS
                                                      89.3 um, all tied off
spares top         t240 after the clock tree          1.59 % in 136 clusters, farthest 89.7 um          PASS
                   (stand-in)
spares top         top after the clock tree,          1.57 % in 136 clusters, farthest 84.5 um          PASS
                   40 um channels (stand-in)
utilization part   2_4_floorplan_pdn.def              55.57 % of the core                               FAIL
utilization top    floorplan, 40 um channels          54.38 % of 2,349,915 um2 own area, channels       FAIL
                                                      40.00 um
utilization top    floorplan, channels 120, 240, 120  43.37 %, three channel FAIL lines                 FAIL
utilization top    t240 floorplan (stand-in)          44.66 %, channels 160, 240 and 120 um             FAIL
=================  =================================  ================================================  =======

The stand-ins are top layouts that had not reached the routed database that
the targets default to. Trial t240 is a placement and clock-tree trial of the
top with channels of 160, 240 and 120 um. The "40 um channels" top is the one
in the top's build directory before that layout was rerun. The run with
channels of 120, 240 and 120 um replaced it while these scripts were run, and
was taken from the same folder::

  FAIL channel u_part0-u_part1: 120.00 um, at most 40 um
  FAIL channel u_part1-u_part2: 240.00 um, at most 40 um
  FAIL channel u_part2-u_part3: 120.00 um, at most 40 um

Findings
--------

The partition's fill configuration fills TopMetal2. The partition's GDS holds
10,640 filler shapes on that layer, and the merge drops only the TopMetal1
fill, so the merged top will carry them four times. TopMetal2 belongs to the
chip grid.

The kit's deck runs TM2.bR shielded against a layer derived from the same
lines. On two 10 um lines 4 um apart along 100 um, both the deck (table
topmetal2 with the recommended rules) and the shielded form of the check
report nothing. The script runs the check unshielded. Its damaged case then
finds exactly that pair, and not the pair 6 um apart or the pair that runs
side by side for only 40 um.

The floorplans are sized from the synthesized netlist, but the floorplan stage
adds tie cells. In the partition, the floorplan's estimate was 408,655 um2 of
cells, or 53.9 %. Its database holds 427,415 um2, which is 55.6 %. Of the
added area, 26,572 um2 is sg13g2_tiehi and 504 um2 is sg13g2_tielo, while
9,171 um2 of buffers is removed. The top sizes from 459,107 um2 before the scan
swap and the ties, and its floorplan holds 570,126 um2, which gives 54.4 %
instead of 50 %.

Not checked
-----------

The combined drop waits for the top's sign-off. The reading of the top's
voltage file was exercised only on the format of the flow's placed-top
estimate, and no figure was taken from it. The scaled figure counts 1.25
times the workload's power. Whether that workload keeps every SISO and bank
busy, as the target's continuous decoding does, is not checked here.
``make targets-bad`` passes all 13 cases.
