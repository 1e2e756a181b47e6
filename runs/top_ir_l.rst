Drop estimate on the placed top of the revised L
================================================

The estimate ran on the first placed top of the revised L (30,190 cells, die
3,704.16 by 2,585.52 um) with the 240-pin stand-in partition abstract
(1,063.5 by 1,092.42 um, 4 um TopMetal1 strap pins, TopMetal1 blocked to the
top). The committed grid was built again on it with the cells lifted, as the
flow builds it before placement. Twelve cells of the strip's top row were left
out: their VSS rail lies on the notch's lower edge, which the notch takes (the
floorplan moves that row down).

Power is the figure sign-off counts at the top, at 1.0 times: each partition at
its own run's 39.4 mW (part-signoff-3), and the top's cells and banks at the
78.9 mW that top_signoff-2 measured, spread over the instances by their
vectorless power at an activity of 0.2 (39.0 mW, scaled by 2.02). A clock gate
drives its whole gated net before the tree exists, so that switching power is
left to the scaling. Resistances are the technology LEF's. The taps are 30 um
squares on the ring's TopMetal1 (29 um on the inner ring beside a partition),
placed where sign-off would make the same square from the point; six move over
every outer side in two rounds, and the band's tap on the left edge stays.

Causes found on the way
-----------------------

The placed database carried the wire estimate's layer resistances (Metal1
1.367 ohm per square, ten times the kit's), and the first figures with them
showed a 4.1 % hot spot in the logic column. The estimate now sets the kit's
values before solving. OpenROAD's solver, as sign-off runs it, also takes an
RC estimate made in the same session over the database's values, so the
cross-check runs without one.

Metal3 straps laid over rails of their own net met each rail through one via
array along the whole overlap, and left rails at 0.15 V. Both Metal3 and Metal5
straps now lie in the middle of a row, where they take no rail's stacked vias;
Metal5 is drawn after the grid generator, whose channel repair refused Metal5
straps between the rails and TopMetal1.

Decisions (router's solver, VDD, before the taps were searched)
---------------------------------------------------------------

Hand taps: three on the bottom side below the logic column, u_part2 and
u_part3, two on the top side above u_part0 and u_part1, one on the right side
at the strip, and the band's. The full ring is a source every 100 um on every
outer side, the bound that taps can approach.

======================================================  =========  =========
Grid                                                    full ring  hand taps
======================================================  =========  =========
stacks 4 cuts across, partition straps 4 um             17.3 mV    23.1 mV
stacks 20 cuts (full 10 um strap)                       13.7 mV    20.0 mV
same, partition straps 12 um                            10.5 mV    14.7 mV
same, ring's TopMetal1 2.5 um off other straps (not 5)  10.5 mV    14.3 mV
top straps 14 um, 28 cuts                                8.8 mV    13.6 mV
top straps 6 um, 12 cuts                                13.9 mV    17.6 mV
======================================================  =========  =========

The top keeps 10 um straps with full-width stacks in the hub block. The floor
plan's global route ran short of Metal2 and Metal4 at u_part2's pin corner and
in the strip under full-width stacks, so stacks within the band, the strip and
20 um of the pin edges are narrowed; 10 cuts cost little where 6 cost 0.07 to
0.12 points (searched taps, 12 um partition straps):

=================  =======  =======
Stacks near pins   VDD      VSS
=================  =======  =======
20 cuts            0.956 %  0.944 %
10 cuts            0.958 %  0.994 %
6 cuts             1.026 %  1.115 %
=================  =======  =======

Result with searched taps
-------------------------

::

  [INFO FLW-0421] VDD worst drop 1.785 % with the starting taps, 1.376 % with these, at rebuffer7495 2211.7300 1168.3510
  [INFO FLW-0421] VSS worst drop 1.996 % with the starting taps, 1.597 % with these, at rebuffer11332 2477.2980 1172.0860

The partition current enters each strap pin at its middle and runs some 545 um
along a 4 um TopMetal1 strap to the ring or to the band, and the strip above
u_part2 and u_part3 is fed along those straps. With the straps drawn 12 um wide
over the pins (a what-if in the estimate only) the worst points move into the
hub and stay under the top's share:

========================  =================  =================
Partition straps          Router's solver    OpenROAD's solver
                          VDD / VSS          VDD / VSS
========================  =================  =================
4 um (the abstract's)     1.376 / 1.597 %    1.56 / 1.70 %
12 um                     0.958 / 0.986 %    1.08 / 1.10 %
========================  =================  =================

The OpenROAD figures take the same loads and points, with sources made as
sign-off makes them; it reads 10 to 15 % above the router's solver. Sign-off's
taps in signoff/sccc_top.toml are those of the 12 um case:

======  ======  ==========================================================================
Rail    Side    Taps (um)
======  ======  ==========================================================================
VDD     bottom  x 1,332.74, 2,221.24, 2,432.74 and 3,232.74 at y 19.04
VDD     top     x 1,032.74 and 1,632.74 at y 2,566.48
VDD     left    y 1,292.76 at x 17.24, where the band meets the left edge
VSS     bottom  x 778.24 and 1,278.24 at y 51.04, x 2,078.24, 2,478.24 and 2,978.24 at y 50.54
VSS     top     x 1,701.94 at y 2,534.98
VSS     left    y 1,292.76 at x 49.24, where the band meets the left edge
======  ======  ==========================================================================

The greedy search finds a local best: on the 10-cut grid it settled at 0.975 %
for VDD, where the taps it had found on the full-width grid give 0.958 %, and
those are kept.

Open and not checked
--------------------

The top's share of 1.25 % is met only with the partition's TopMetal1 straps
about 12 um wide; with the present 4 um straps sign-off's solver reads 1.56 %
and 1.70 %. The partition is asked for the wider straps. Not checked: the
routed top, the clock tree's real spread of power, the workload's activity in
place of vectorless power, current density, the twelve cells under the notch's
edge, and a sign-off run with these taps.
