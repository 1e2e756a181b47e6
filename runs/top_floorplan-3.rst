Revised L with the 240-pin partition interface
==============================================

The top was synthesized again from the RTL that narrows the partition interface to 240 pins
(25,706 cells) and taken through placement, clock tree and global routing on the same floorplan.
The partition's abstract for the new ports did not exist yet, so a stand-in with its outline
(1,063.5 by 1,092.42 um), pin order and pitch was used, with scalar timing views. The power grid was
the stand-in of top_floorplan-2::

  [INFO FLW-0406] cells 475538 um2, banks 707853 um2, own area 2366781 um2 at 0.50
  [INFO FLW-0408] die 0 0 3704.16 2585.52, core 66.24 68.04 3637.92 2517.48

The overflow fell from 15,510 tracks to 90. Three causes were found in the congestion maps and
mended or traced.

The llr pins stood on the notch's vertical edge, 1 um long, ending 0.3 um short of the notch. The
routing cell that holds them lies mostly in the notch, and the router gives such a cell no
capacity, so 14 llr nets had no track (capacity 0, usage 4 to 8). The pins now reach 10 um into the
band and sit midway between the notch's corner and u_part1.

The strip carried 398 nets where u_part3 has 240 pins: the llr input and some of the band's logic
had spread right of the notch's edge, and their nets crossed the strip's mouth as well. The first
150 um of the strip now hold no cells; the count fell from 377 to 309 and the strip's overflow to
none.

The rest, 31 to 34 tracks, lies at u_part2's pin corner, in the band just right of u_part2's left
edge and in the logic column's top corner beside it. There the band's flow from the strip and from
u_part2's own pins turns down into the hub block, under u_part1's pins, whose nets descend across
the same spot. The band's cross-section there carries 667 nets, against 426 that the partitions'
pins alone would bring. None of the following moved it below about 20 tracks: a taller band
(310 um, and 302 um at 9.72 mm2), a lower placement density over the right part of the band or
over the pin runs, a wider gap beside u_part2, a narrower hub block, more rounds of the router,
the grid without its Metal3 straps, and the rail via stacks taken out of the strap columns around
the corner. Holding the band over u_part2 and the strip to 35 % or 48 % density cut the crossing to
462 nets but moved the overflow, 2,728 and 6,516 tracks, to the hub side and the lane.

==============================================  ========  =========  ==========
Run, 240 pins                                   Strip     Overflow   Die (mm2)
                                                crossing
==============================================  ========  =========  ==========
Floorplan as for 457 pins                       398       90         9.577
Llr pins 10 um long                             377       46         9.577
Strip's first 150 um without cells (kept)       309       34         9.577
Same, with the power scripts' current grid      n/a       763        9.577
Strip raised to 160 um, die grown               n/a       11         9.800
==============================================  ========  =========  ==========

With the power scripts' grid as it stood in the working tree, the overflow rose to 763 tracks in
the strip and in the band over u_part2: its Metal5 straps cover 19 % of the height of the strip
and the band, against the 15 % of tracks, spacing included, that the track budget allows.

The floorplan check of the top passes on the placed run (no faults), and the database check fails
on the partitions' pins off the tracks (u_part1 and u_part3, the 0.02 um of top_floorplan-2) and on
the stand-in grid, which has no supply pins. Timing at placement meets in func at the slow corner
(+0.61 ns).

Not checked: the real partition views, the real grid with the track budget's limits, and routing
past the global route.
