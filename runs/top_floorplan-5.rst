Global routing with the partition at 1,063.52 um
================================================

This follows top_floorplan-4. The partition was run again at 1,063.52 by 1,084.86 um with the
narrowed interface, the copies now stand 11 strap pitches apart (channels of 40.00 um), the grid's
rail stacks are narrowed to 10 cuts across in the band, the strip and 20 um beyond the pin edges
(grid commit f387f70), and the top netlist is synthesized from the current RTL.

With the band at the 264.6 um that the utilization gives, global routing overflowed 90 to 254
tracks over the reserve (first abstract, full-width stacks), all horizontal, in the TopMetal1 strap columns over u_part2's pin corner
(x 1,495.8, 1,545.96 and 1,596.1). In those columns the overflow reached from the band's lower to its
upper edge: the whole cut is full there, not a corner of it. The placed top puts 669 to 740 nets
across the band at u_part2's left edge, and a gcell in a strap column keeps about 20 horizontal
tracks in 7.2 um of height, some 740 for the band. Three measures were tried against it:

- u_part2's pins kept out of a 14 um window under each strap (a copy of the first abstract with the
  pins moved, band 264.6 um): 254 to 141 tracks. The vertical overflow under the straps went, the horizontal stayed.
- no rail stacks in the band's lowest 80 um over u_part2's pin run: 1 to 5 tracks at a band of
  300 um, against 3 to 5 without; within the spread between runs.
- a taller band, which the die's height follows: 3 to 5 tracks at 300 um (9.66 mm2).

Keeping hub logic out of the band over u_part2 was tried again as well: at 48 % density there the
overflow rose to 1,535 tracks on the hub's side, and a region for the bank and return units stopped
the placer (the region closes itself to all other cells and the rest no longer fit, GPL-0301).

The band is now the most that the die-area goal leaves, 309.9 um, and the router's reserve is 0.15
on Metal2 and 0.1 on Metal3 (0.05 above), since detailed routing closes every signal net in about a
minute with a larger one. The same placement settings give different results from run to run by
about 20 tracks, so each setting was run more than once where it decided.

==================================================  ===========  ============  ==========
Run (committed grid f387f70, 1,063.52 um partition)  Band (um)    Overflow      Die (mm2)
                                                                  first/final
==================================================  ===========  ============  ==========
Reserve 0.25/0.15, 3 threads                         300.0        11 / 17       9.661
Reserve 0.25/0.15, stacks 6 cuts (two runs)          300.0        1/3, 38/30    9.661
Reserve 0.15/0.1, 3 threads                          300.0        6 / 18        9.661
Reserve 0.15/0.1, 3 threads (two runs)               309.9        3/4, 5/5      9.689
Reserve 0.15/0.1, 30 % density at the corner         309.9        5 / 13        9.689
make top-layout, 6 threads (committed)               309.9        3 / 4         9.689
==================================================  ===========  ============  ==========

The first figure is the global route, the second the route after the repairs' incremental
reroutes. In the committed run all of it is over the reserve only::

  [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
  [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

and it lies at u_part2's upper left corner, (1,461.6 to 1,490.4, 1,152.0 to 1,188.0), where the
band's flow from the strip and from u_part2's pins turns down into the hub block's logic column.
The die is 3,704.16 by 2,615.76 um::

  [INFO FLW-0407] core height 2479.6 um: area 2433.4, strip 2349.7, band 2479.6
  [INFO FLW-0408] die 0 0 3704.16 2615.76, core 66.24 68.04 3637.92 2547.72

The placed top counts 299 nets across the strip (155.0 um tall), 682 across the band at u_part2's
left edge, 1,002 across the hub block's edge and 240 on each pin edge. Timing after the clock tree
meets in func (+0.121 ns setup at the slow corner, +0.085 ns hold at the fast corner).

Open: global routing is not yet free of overflow; the last 3 to 4 tracks are over the reserve only
and detailed routing closes them.
