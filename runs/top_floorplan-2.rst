Revised L with the 457-pin partition interface
==============================================

The revised floorplan was built and taken through placement, clock tree and global routing with the
partition interface of 457 pins that the first routed top had, to check the track budget's count
against the router before the interface changed. u_part0 and u_part1 stand mirrored on the top edge
of the vertical leg, u_part2 and u_part3 on the bottom edge at the far end of the horizontal leg,
each pair 40 um apart. The hub block in the outer corner holds the eight banks as facing pairs of
one index in two columns, with a 120 um lane between the columns and a logic column beside
u_part2. The die comes from 50 % over the top's own area::

  [INFO FLW-0406] cells 454565 um2, banks 707853 um2, own area 2324836 um2 at 0.50
  [INFO FLW-0408] die 0 0 3704.16 2577.96, core 66.24 68.04 3637.92 2509.92

The partition's own abstract did not exist at first, so a stand-in of 1,063.5 by 1,100 um with the
real port names on its top edge (Metal2 and Metal4 alternately, 0.96 um apart from x = 4.8 um) was
used, and then the partition's first trial abstract (1,063.5 by 1,092.42 um). The power scripts did
not yet fit the new L (the old Metal5 rail pair under the notch filled the strip, PDN-0179), so a
stand-in grid for routing capacity was used: Metal1 rails, Metal3 straps in pairs every 22.68 um,
TopMetal1 straps on the partitions' pitch landing on their strap pins, and the banks' Metal5 grid.

Global routing overflowed, as the budget predicted for 457 pins, and only where it said::

  [INFO GRT-9038] Overflow of the first routes: 59382 tracks on 19793 gcell edges, 12120 edges short of tracks.
  [INFO GRT-9038] Overflow: 15510 tracks on 7264 gcell edges, 1852 edges short of tracks.
  [ERROR GRT-0116] Global routing finished with congestion.

Of that overflow, 8,671 tracks lay in the strip under the notch and 5,739 in the band over u_part2,
all on the horizontal layers: the nets of u_part3 and u_part2 on their way to the hub. The budget
puts these two cuts at 93 % and 76 % of their tracks. With the strip raised to the 160.6 um that the
budget asks at 70 %, which widens the band too, the overflow fell to 1,225 tracks, but the die grew
to 9.86 mm2, over the 9.7 mm2 goal. The cure is the interface, not the die.

=====================================  ===========  ===========  ===========
Run, 457 pins                          Strip (um)   Die (mm2)    Overflow
=====================================  ===========  ===========  ===========
Stand-in abstract, die from 50 %       120.9        9.549        15,510
Strip at the budget's 70 % height      162.5        9.857        1,225
Partition's trial abstract             124.7        9.521        8,933
=====================================  ===========  ===========  ===========

The floorplan check of the top passed on the placed trial with the stand-in grid, and failed with
seven faults on a damaged copy (u_part1 turned, u_part3 moved 20 um, a cell in the notch, bank B0
mirrored). The database check found the signal pins of u_part1 and u_part3 off the routing tracks,
since 1,063.5 um and a 40 um channel are 0.02 um short of eleven strap pitches (1,103.52 um).

Not checked: the real power grid, the partition's real views, routing past the global route, and
timing beyond the placer's estimate (worst slack +0.19 ns in func at the slow corner).
