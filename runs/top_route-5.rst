Routed top of the revised L
===========================

The top was taken from the floorplan to the merged GDS with ``make top-layout`` on the committed
files (commit 527300b), the partition's final abstract of 1,063.52 by 1,084.86 um with its
TopMetal1 windows (145f4c5) and its views timed on sign-off's parasitics, the grid of f387f70 and
the top netlist of the current RTL (25,721 cells). The flow ran at six threads.

Placement and global routing
----------------------------

The die is 3,704.16 by 2,615.76 um (9.69 mm2) with a band of 309.9 um; the floorplan check of the
placed top reports no fault. The placed top counts 299 nets across the strip, 679 across the band
at u_part2's left edge, 1,005 across the hub block's edge and 240 on each pin edge. Spare clusters
are seeded 100 um apart (178 clusters of six cells, 2.84 % of the cell area), and the eight scan
chains hold 6,017 flip-flops. Global routing leaves 5 tracks over the reserve (7 after the
repairs' reroutes), all at u_part2's pin corner and none over the raw capacity::

  [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.

Detailed routing, antenna and decap
-----------------------------------

991 antenna diodes stand at the partition pins and their loads, all within 30 um of their pin.
Decap was placed before detailed routing (2,214 pF in 62,919 cells); the final layout holds 62,917
of them before and after the ECO round. Detailed routing closes every signal net; the one marker left is a Metal5 spacing
between two VSS shapes of the grid in the hub block, (992.05, 553.61), which is the grid's::

  Violations left: 1 Metal Spacing on Metal5.

The 84 shorts on TopMetal1 of the earlier runs went with the partition abstract's windows. The fill
engine's shapes in the notch are taken out again, and the merge writes the partitions' own GDS and
the front-end fill into the top's GDS.

Timing
------

Worst slack in func at the slow corner (setup) and the fast corner (hold); the stages up to the
final report are timed on the flow's estimates and extraction, the ECO round on sign-off's
parasitics of the routed top:

==============================  ===========  ===========
Stage                           Setup (ns)   Hold (ns)
==============================  ===========  ===========
Clock tree                      +0.254       +0.100
Global route                    +0.072       +0.086
Final (flow's extraction)       +0.072       +0.087
ECO round, before (sign-off)    -0.095       +0.074
ECO round, after (flow's)       +0.095       +0.089
Sign-off after the ECO round    +0.012       +0.101
==============================  ===========  ===========

The worst setup path after the ECO round runs from bank a0's read data (6.62 ns at the slow corner)
through a one-times AOI gate that drives 82 fF to the BIST engine's compare register. Sign-off's
electrical and clock checks pass on the ECO layout.

The top's spare cells pass the target script on the final layout: the farthest flip-flop lies
74.5 um from a cluster centroid, against 120 um (132.8 um on the first floorplan).

Not checked here: the whole sign-off (record top_signoff-3).
