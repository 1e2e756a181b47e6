Tap points of the chip grid on the top's ring
=============================================

The chip grid taps the ring six times per rail, and those points are the top's
only sources. They were first placed by hand: under the middle of each
partition of the long leg, above u_part0 and above the hub, and on the right
edge level with the band under the notch. A load map that put the taps at the
load-weighted middle of six parts of equal load, with each load split between
the rings above and below along the vertical straps, did worse (3.45 % and
3.03 %), because it left u_part3's end of the ring without a tap.

The drop analysis takes a fraction of a second, so the taps are now placed by
search: from the hand-placed points, each tap in turn moves to the candidate
point that lowers the rail's worst drop most, over two rounds. The candidates
are every second strap crossing on the bottom and top rails and every 100 um of
the right side below the notch::

  [INFO FLW-0421] VDD worst drop 2.93 % with the starting taps, 2.35 % with these
  [INFO FLW-0421] VSS worst drop 2.87 % with the starting taps, 2.12 % with these

=========  ==========================  ==========================
rail       before                      after
=========  ==========================  ==========================
VDD        2.93 %, 3 bottom 2 top      2.35 %, 4 bottom 2 top
           1 right
VSS        2.87 %, 3 bottom 2 top      2.12 %, 4 bottom 2 top
           1 right
=========  ==========================  ==========================

Both rails end with four taps on the long leg's outer edge and two on the top
edge, none on the right edge. The power assumption is that of the first
estimate (157 mW in total), and the partitions' area is still reported at one
node each. The search finds a local best, and the chip grid's own resistance
up to the taps is not counted. The figure is more than twice the top's share
of 1.0 %.
