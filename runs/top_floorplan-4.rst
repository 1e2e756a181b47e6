Global routing of the revised L with the committed grid
=======================================================

The top was placed and routed globally with the partition's first abstract of 240 pins (1,063.5 by
1,084.86 um), the top netlist of the current RTL and the power grid as committed (ring trimmed at
the notch, 10 um TopMetal1 straps on the partitions' pitch with full-width rail stacks, Metal3 and
Metal5 pairs every 22.68 um in the band and the strip). Each trial ran from the floorplan to global
routing with only the named change. The die came out at 3,704.16 by 2,570.4 um (9.521 mm2)::

  [INFO FLW-0406] cells 475476 um2, banks 707853 um2, own area 2366658 um2 at 0.50
  [INFO FLW-0408] die 0 0 3704.16 2570.4, core 66.24 68.04 3637.92 2502.36

With the grid and the router's reserve as they stood, global routing overflowed 2,375 tracks: 718
horizontal in the strip, 753 horizontal in the band, 518 vertical in the hub block and 290
vertical in the band. The stand-in grid of top_floorplan-3 on the same netlist and abstract gave 72.

Cause
-----

The three candidates were judged against the congestion reports and the stored routes.

The pin runs of u_part1 (x 1,174.5 to 1,404.1) and u_part2 (1,475.5 to 1,705.0) do not lie over
each other. At u_part2's left edge the band carries about 690 horizontal routes, spread evenly over
its height (8 on Metal3 and 12 to 14 on Metal5 in each 7.2 um row), so the cut is full along its
whole height, not only at the corner. Of the 685 nets across it, 158 end on a partition pin and 527
join hub logic that the placer spread over u_part2 and into the strip, which is why the cut carries
more than the track budget's 426.

The overflow lies where the grid takes the tracks. Leaving out the top's Metal5 straps took the
horizontal overflow of the strip from 718 to 17; narrowing the rail stacks from 20 cut columns to
6 took the vertical overflow of the hub block and the band from 821 to 233. With the grid as
committed, every edge still over its capacity after the change below lies in a TopMetal1 strap
column: under a full-width stack a gcell keeps 2 or 3 of its 23 Metal2 and Metal4 tracks, and
u_part2's pins 16 to 26 lie under the strap at x 1,495.8. The Metal2 bars of the earlier grid are
gone (the rails join the straps through separate stacks).

Fix
---

The router's reserve was 0.5, 0.4, 0.15, 0.15 and 0.15 of Metal2, Metal3, Metal4, Metal5 and
TopMetal1, on top of the grid's own share. It is now 0.25, 0.15 and 0.05 above (route_pre.tcl).
Detailed routing of that run closed every signal net in 57 s; see below. The copies of each row
now stand whole strap pitches apart (1,103.52 um), with the channel what the partition's width
leaves. The narrower rail stacks in the band, the strip and along the pin edges were asked of the
grid.

=========================================================  ========
Trial (committed grid unless named)                        Overflow
=========================================================  ========
Reserve 0.5/0.4/0.15/0.15/0.15                             2,375
Stand-in grid of top_floorplan-3                           72
No Metal5 straps of the top's own area                     951
Rail stacks of 6 cut columns                               1,226
Reserve 0.35/0.2/0.1/0.1/0.15                              57
Reserve 0.25/0.15/0.05/0.05/0.05 (committed)               26
Same, 100 rounds of the router                             24
Reserve 0.35/0.2/0.1/0.1/0.15, stacks of 6 columns         7
Reserve 0.25/0.15/0.05/0.05/0.05, stacks of 6 columns      3
No cells under the TopMetal1 straps in band and strip      367
=========================================================  ========

The 26 tracks left are all over the reserve only::

  [INFO GRT-9010] 26 gcell edges exceed the adjusted capacity by 26 tracks; all have free tracks.

Detailed routing of that run ended with no signal violation, and with 84 shorts on TopMetal1, one
on each strap pin of each copy: the abstract blocks TopMetal1 over its whole outline, pins
included, and the grid's joining pieces cross the outline to reach the pins. The abstract is asked
to leave a window around each strap pin. One Metal5 spacing fault of the grid remains in the hub
block at (992.05, 553.61).

Not checked here: timing past the clock tree, the partition at 1,063.52 um, and the grid with the
narrower stacks.
