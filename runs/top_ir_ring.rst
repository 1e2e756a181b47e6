TopMetal1 over the ring's Metal5 sides
======================================

The ring's long sides and the rail pair under the notch are Metal5, whose
sheet resistance (0.103 ohm) is five times that of TopMetal1 (0.021 ohm), and
they carry each tap's current sideways to the strap ends. TopMetal1 now runs
over every 30 um Metal5 rail of its own net, joined by TopVia1 arrays every
5 um, and breaks 5 um either side of each strap of the other net, which the
rail passes under in Metal5. It covers 5,649 of 6,641 um of the VDD rails and
5,058 of 6,613 um of the VSS rails::

  [INFO FLW-0414] VDD: TopMetal1 over its Metal5 rails in 68 pieces, 5649 of 6641 um
  [INFO FLW-0414] VSS: TopMetal1 over its Metal5 rails in 67 pieces, 5058 of 6613 um

The drop was estimated as before (1.25 times the assumed decoding power,
164 mW, six taps per rail placed by search), on the placement with scan and
spares.

=====  ==============================  ==============================
rail   before (starting / searched)    after (starting / searched)
=====  ==============================  ==============================
VDD    3.02 % / 2.36 %                 2.48 % / 2.19 %
VSS    2.96 % / 2.56 %                 2.58 % / 2.39 %
=====  ==============================  ==============================

What limits the drop now was read by feeding the grid at every strap end on
the outer edges (97 points on VDD, 150 on VSS) in place of six taps. That
gives 2.09 % and 2.35 %, so the ring and the taps are no longer the main
limit. With the partitions drawing nothing the same feed gives 1.35 % and
1.94 %, and most of the top lies under 0.8 %: the worst points are single
cells at the hub's lower edge, at (2025, 1194) and (1693, 1432) um, where the
drop rises within a few rows. With the partitions' current the worst point is
the node of u_part0, which the 4 um TopMetal1 straps reach over about a
millimetre from either ring.

The share of 1.0 % is still missed by more than a factor of two. The next
steps are wider TopMetal1 straps over the hub and the band, and Metal5 straps
along the hub's lower rows. The partitions' straps, which are their supply
pins, set the width over the partitions. Not checked: the chip grid's own
resistance up to the taps, current density, and the partitions' real current
map (each partition is one node).
