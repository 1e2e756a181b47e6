Routed top of the revised L
===========================

The top was taken from the floorplan to the merged GDS with ``make top-layout`` on the committed
files (commit 4340e02, five threads): the partition's final abstract of 1,063.52 by 1,084.86 um
with its TopMetal1 windows (145f4c5) and its views timed on sign-off's parasitics, the grid of
f387f70 and the top netlist of the current RTL (25,721 cells).

Placement and global routing
----------------------------

The die is 3,704.16 by 2,615.76 um (9.69 mm2) with a band of 309.9 um::

  [INFO FLW-0407] core height 2479.6 um: area 2433.4, strip 2349.7, band 2479.6
  [INFO FLW-0408] die 0 0 3704.16 2615.76, core 66.24 68.04 3637.92 2547.72

The placed top counts 303 nets across the strip (155.0 um), 677 across the band at u_part2's left
edge, 1,091 across the hub block's edge and 240 on each pin edge. Spare clusters are seeded 100 um
apart (173 clusters, 2.76 % of the cell area), and the eight scan chains hold 6,017 flip-flops.
Global routing leaves 4 tracks over the reserve (5 after the repairs' reroutes), none over the
raw capacity::

  [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

Detailed routing, antenna and decap
-----------------------------------

991 antenna diodes stand at the partition pins and their loads, all within 30 um of their pin.
Decap was placed before detailed routing (2,216 pF in 62,897 cells), and the final layout holds
62,893 of them after the ECO round. Detailed routing closes with no marker::

  [INFO DRT-0199]   Number of violations = 0.

Two faults of the earlier runs were mended on the way. The banks of a back-to-back pair had abutted,
and the macros' NWell and Metal2 reach their outlines: the kit's deck, as sign-off ran it on the
merged GDS, marked NW.b1 (8) and M2.b (1,047) along the seam. Sign-off counts no marker inside a
kit macro's outline, so these did not fail its check, but the shapes of the two macros do meet
there; the pairs now stand 2 um apart. That moved a TopMetal1 strap onto
the right bank column's outer edge, where the bank grid's TopVia1 arrays and the top's Metal3 stacks
met on it (38 cut markers); with the lane between the columns at 130 um instead of 120 the strap
lies wholly over the bank. The 84 shorts on TopMetal1 of the first runs went with the partition
abstract's windows.

Timing
------

Worst slack in func at the slow corner (setup) and the fast corner (hold). The stages up to the
final report are timed on the flow's estimates and extraction; the ECO round repairs on sign-off's
parasitics of the routed top, now with 0.1 ns of setup in hand, since a round without margin left
+0.012 ns in sign-off's timing while the router's extraction read +0.095 ns:

==============================  ===========  ===========
Stage                           Setup (ns)   Hold (ns)
==============================  ===========  ===========
Clock tree                      +0.225       +0.084
Global route                    +0.182       +0.100
Final (flow's extraction)       +0.227       +0.066
ECO round, before (sign-off)    -0.027       +0.035
ECO round, after (flow's)       +0.243       +0.103
==============================  ===========  ===========

The spare cells pass the target script on the final layout: the farthest flip-flop lies 76.2 um from
a cluster centroid, against 120 um (132.8 um on the first floorplan). The floorplan check of the
placed top reports no fault, and its damaged copy fails as it must. Sign-off's own figures on this
layout are in top_signoff-3.
