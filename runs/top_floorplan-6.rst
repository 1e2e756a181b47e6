top_floorplan-6: the top's own area at 50 %
===========================================

Release 1.0 sized the top's own area (the core less the notch and the partitions) from the synthesized netlist at 50 %, and
then raised the band to 309.9 um for global routing within the 9.7 mm2 goal. After the scan swap the own area held 52.2 %
(2.50 mm2). The die-area goal is now 9.85 mm2.

Sizing
------

The floorplan script estimates the own area's cells as placement leaves them, from the netlist: every flip-flop as its scan
twin, one tie cell for each tied pin (the floorplan's tie repair gives each load its own) and the spares' share. It takes whole
rows, and the goal caps the height::

    netlist cells 475188 um2, scan 87352 um2, ties 39975 um2, spares 9175 um2
    cells 611690 um2, banks 707853 um2, own area 2639086 um2 at 0.50
    core height 2521.3 um: area 2528.1, strip 2349.7, band 2479.6, die area goal 2521.3

The estimate is close to what the placed top holds (609,294 um2 of cells): the placement's repair merges ties again (5,870 to
1,768), the spare clusters hold at least four gates each and so take 2.9 % rather than 1.5 % of cell area, and placement
buffers the ports. The height that 50.0 % asks for is two rows over the goal (9.871 mm2), so the die is 3,704.16 x 2,657.34 um
(9.843 mm2) and the targets script on the placed top reads::

    PASS utilization top: 50.23 % over its own area (target 50 %), every channel at most 40 um

The added 41.6 um of height go to the band (309.9 to 351.5 um), whose cut beside u_part2 carries the most nets per track, and
through the notch's half height to the strip (177.7 um).

Global routing
--------------

Release-1's global routing ended with 11 gcell edges one track over the router's reserve (none without free tracks). The
attempts, each judged at the end of global routing with the same layer adjustments:

===================================================  ==================================  ====================================
attempt                                              edges over the reserve at the end   where
===================================================  ==================================  ====================================
release-1 (band 309.9 um)                            11                                  band and strip
1. own area at 50 % (band 351.5 um)                  3                                   u_part2's pin corner, under its first
                                                                                         VSS TopMetal1 strap (x 1,489.8)
2. as 1, no rail stacks in a box in front of every   1 on the partition views before     u_part2's corner, beside the side gap
   pin corner (110 um deep, side gap to 60 um)       their ECO round; 3 on the final
                                                     views
3. as 2, the Metal3 and Metal5 straps also stopped   4                                   the next strap column (x 1,540)
   at the box's sides
release-2 (as 2, netlist with the frame control      9                                   the strap columns either side of the
fix)                                                                                     box (x 1,440 to 1,550)
===================================================  ==================================  ====================================

Every net of a partition's 240 pins turns toward the hub at its pin corner, and the stacks from the rails up to each TopMetal1
strap close Metal2 and Metal4 across 8 of the strap's 12 um in every row, with pads on Metal3. Without them in front of the
corner the edges there were gone, and the remaining ones lay beside the next strap column along the pins. Cutting the straps
as well moved the crowding on to that column, so attempt 3 was taken back. The release keeps attempt 2. On its netlist, with
the frame control fix, global routing ends with 9 edges one track over the reserve, all with free tracks, in the strap columns
beside the box, and detailed routing closes every net with no marker. The count moves between 1 and 9 with small changes of
the netlist or the views, around the same corner, so the attempts have not converged, and this stays listed.
