Top routed with wider channels between partitions
=================================================

The record top_route-3 left 22,769 of global-route overflow in the 40 um
channels around u_part1. u_part1 sits in the corner of the L and faces no
edge of the hub: its 457 nets, and those of u_part0's lower edge and
u_part2's left edge, all pass the crossing of the two channels, about 370
tracks for 914 nets. No placement of the hub's logic changes that count, so
the channel widths were taken as the variable and judged at global route.

Channel widths
--------------

Each trial ran the same netlist and views from the floorplan through global
route, with 4 threads. Overflow is the router's first total, die is the die
width in um, and the verdict is whether global routing ended without
congestion.

==================  =======  ========  ==========================================  ========
Channels (um)       Die      Overflow  Tightest area                               Routes
12 / 01 / 23
==================  =======  ========  ==========================================  ========
40 / 40 / 40        3,373    22,769    the crossing (top_route-3)                  no
160 / 120 / 100     3,553    8,002     hub's corner above the crossing, 150 %      no
220 / 200 / 120     3,633    2,601     below the bank row, 128 %                   no
240 / 160 / 120     3,653    626       beside the bank column, 114 %               yes
240 / 120 / 120     3,653    1,019     hub's corner above the crossing, 128 %      yes
240 / 160 / 80      3,613    1,713     below the bank row, 112 %                   no
240 / 160 / 40      3,573    8,947     u_part3's pin corner, 312 %                 no
==================  =======  ========  ==========================================  ========

The channel between u_part1 and u_part2 carries the right-edge nets of both
and needs 240 um. The one between u_part2 and u_part3 carries u_part3's
right-edge nets and needs 120 um. A narrower die also narrows the hub, since
the notch is 40 % of the width, and the bank row then crowds. The channels
were set to 240, 120 and 120 um first. With the diode strips of R26 the
crossing overflowed again (519), and the channel between u_part0 and u_part1
went to 160 um, which the die's height already holds. All three miss the
requirements' 40 um and stand in the pending list.

The same widths with the partition's pins gathered at its corner (the
partition of part-signoff-2) overflowed 1,838, at the pin corners of u_part0
and u_part2 next to the crossing, while the partition with its pins along the
two edges routes. The pins went back along the edges.

Faults on the way to a clean route
----------------------------------

- 31 of u_part0's Metal3 pins had no access point (DRT-0073). u_part0 is
  mirrored, and its pins fell off the Metal3 tracks, with the grid's rails
  and Metal3 straps ending 0.45 um from its side edge on the same rows.
  Mirrored partitions now move out to the next place where their pins lie on
  the tracks, and the grid keeps 10 um from each partition's side edges.
- The router's check counted 45,332 TopVia1 minimum-cut markers, 8,456 cut
  spacing and 2,870 cut shorts, all in the grid: single cuts on the 30 um
  ring rails, which the technology wants in groups of two or more, and new
  cuts on top of the grid's own arrays. TopVia1 is now placed as via arrays,
  and a site next to an existing array is skipped.
- Six Via1 and Via2 spacing markers at the ends of three rails beside the
  notch: the notch's blockage on cut layers counted as a neighbouring cut.
  The notch is blocked on metal layers only.
- The LLR pins abutted the notch's blockage. They end 0.3 um short of it.
- The old abstract of the partition still blocked TopMetal1 over its whole
  area. The views were written again.

Results
-------

After these fixes the router's last check reads no violation, and the final
report extracts the whole top. Timing on extracted wires meets in every mode
at both corners in the flow's own report. The top's own sign-off is in the
record top_signoff-2.

The first drop estimate, with the measured 40 mW a partition in place of the
assumed 25 mW, reads 3.40 % (VDD) and 2.78 % (VSS) with the taps its search
chose, against the top's 1.0 % share.

Not checked here: the antenna rule on the nets that cross into the
partitions, which the router's check does not see (1,112 partition-pin diodes
kept, 910 dropped for lack of a row nearby), and the channel widths below
240 um with TopMetal1 open over the partitions.
