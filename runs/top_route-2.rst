Top global route with the partition pins at the corner
======================================================

The top stopped at global routing (record top_route) with its overflow in the
40 um channels where partition pin edges face each other. Each partition had
194 signal pins spread along its whole top edge and 263 along its whole right
edge, and its abstract blocked every layer up to TopMetal2, so no top wire
could cross a partition. Two changes went in: the pins now sit in runs near
the pin corner, and the abstract leaves TopMetal1 open. The top still does not
route. The overflow has moved from the channels between the partitions into
the hub's lower logic channel, which a bank strip separates from the
partitions' corners.

Partition pins at the corner
----------------------------

Each interface gets one run of pins, in order from the corner. A pin takes two
tracks (0.96 um on the top edge in Metal2, 0.84 um on the right edge in
Metal3), each run a tenth more for the pin placer, and 2 um lie between runs.
The runs start 4 um from the corner. Requests and responses of an interface
stay in groups of their own, as before.

=====  =======================  ====  ===============
Edge   Interface (from corner)  Pins  Span (um)
=====  =======================  ====  ===============
top    otr                      45    1007.0 - 1049.3
top    otw                      28    973.4 - 999.4
top    inr                      37    932.2 - 966.7
top    inw                      26    900.5 - 924.5
top    llrw                     58    840.0 - 894.7
right  clk, reset, scan, id     10    1055.9 - 1063.4
right  fc                       31    1024.8 - 1050.0
right  hd                       39    986.2 - 1018.1
right  cfg                      71    918.1 - 976.9
right  nii                      112   812.3 - 905.5
=====  =======================  ====  ===============

All 457 pins lie within 213 um of the corner on the top edge and 257 um on the
right edge. The partition was rerun from the synthesized netlist through
placement, the clock tree, routing and fill. The floorplan check passes
(``floorplan check of part: 0 faults``) and still fails on its damaged copy,
and the placement check passes in all four modes. Detailed routing ends with
no violations.

=====================================  ===============  ==================
Partition, slow corner, func and bist  Before (part-4)  Pins at the corner
=====================================  ===============  ==================
worst setup, global placement (ns)     -0.161           +0.150
worst setup, detailed placement (ns)   +0.58            +0.397
hold before repair (ns)                -0.430           -0.475
worst setup after the tree (ns)        not run          +0.766
worst setup and hold, final (ns)       not run          +0.614, +0.216
hold, final, fast corner (ns)          not run          +0.088
placement area (um2)                   448,003          452,344
=====================================  ===============  ==================

The final figures are on extracted wires from the flow's own extraction, not
on sign-off's.

TopMetal1 open in the abstract
------------------------------

The partition routes signals up to Metal5, so its TopMetal1 holds only the
supply straps and metal fill. The views script now takes the TopMetal1
blockage out of the abstract, and the straps stay as supply pins. The
abstract blocks Metal1 to Metal5 and TopMetal2 over the whole partition. The
script stops if a signal wire or a signal net's special wire lies on
TopMetal1. On a copy of the routed partition with one such wire added, it
stops as it must::

  [ERROR FLW-0445] 1 signal wire shapes on TopMetal1, which the abstract leaves to the top

The partition's GDS carries 6,804 TopMetal1 fill shapes (126/22). They would
lie under the top's wires, so the GDS merge now drops them, and the top's own
fill is to cover TopMetal1 over the partitions. The partition's GDS keeps its
fill for its own density check. On a stand-in top GDS with four empty
partition cells, the merge dropped all 6,804 and left none on 126/22.

Global route
------------

The top was rerun from the netlist of the record top_route through placement,
the clock tree and global routing, first with the partition views as they stand (pins along the
edges, all layers blocked) and then with the new views. The first column
repeats the record top_route, which used an older partition view.

=======================================  ==============  ==============  ==============
Figure                                   top_route       Before, rerun   After
=======================================  ==============  ==============  ==============
total overflow                           115,395         123,793         112,090
TopMetal1 resource                       36,334          36,334          107,388
TopMetal1 usage                          114.4 %         116.9 %         59.8 %
die above 100 %                          14.8 %          16.2 %          16.5 %
worst gcell                              929 %           1024 %          1667 %
worst setup, slow, func and bist (ns)    -0.272          -0.068          +0.101
worst hold, slow and fast (ns)           +0.123, +0.101  +0.202, +0.101  +0.188, +0.100
antenna diodes kept, too far from a row  962, 993        911, 1032       889, 1149
=======================================  ==============  ==============  ==============

Timing is after the clock tree with propagated clocks and wires estimated from
the placement. The worst setup path after the change ends at a bank's BIST
read data (``u_ext_memory.g_bank[1].u_bank.g_bist[0].u_bist.u_engine.read_data[4]``).
Shift has +1.294 ns of setup at the slow corner.

The overflow leaves the channels and the partitions' area, but the gain
overall is small, because the pins now meet at the one spot where the hub is
hardest to enter. Summed over the congestion report's entries:

=========================================  ======  =====
Region                                     Before  After
=========================================  ======  =====
channel between u_part1 and u_part2        5,748   1,730
u_part1 to u_part3 with their channels     26,805  9,254
over the lower bank strip                  13,150  18,627
lower logic channel                        4,936   7,857
=========================================  ======  =====

The router's own summary after the change::

  Tightest area (1166.4, 1353.6) (1195.2, 1382.4) um: 1667% of what detailed routing can fill; 16.5% of the die is above 100%.
  2722 nets must cross the edge of the area from (1108.8, 1389.6) to (2203.2, 1728.0) um, but at these settings the router counts 768 tracks across it

.. image:: ../doc/images/top_route_congestion.png

Red marks gcells whose usage exceeds their capacity (full red at four times),
with the partitions in blue and the banks in yellow. The router's report,
and so the picture and the sums above, holds the 20,000 most crowded gcell
edges. The lower logic channel lies between the lower bank strip (banks a1
and a2) and the strip above it.
Only TopMetal1 crosses a strip vertically. The pin corners of u_part0,
u_part1 and u_part2 all meet at the crossing beside the strip's lower left
corner, as the requirements ask. From there, wires reach the lower channel only through
the 40 um gap beside u_part0, over the strip on TopMetal1, or through the
60 um column between the strips and the notch. In the congestion report the
crowded vertical edges over the lower strip carry 23,559 tracks of demand
against 5,073, spread evenly over its whole width, so spreading the pins
along the edge would not relieve it.

Counted from the placement, 3,249 nets join cells in the lower channel to
cells elsewhere (2,997 before), each counted once for every other region it
reaches:

=========================  ======  =====
Other end                  Before  After
=========================  ======  =====
u_part0, u_part1, u_part2  1,083   1,238
band under the notch       598     587
upper logic channel        597     555
lower strip and gaps       357     352
above u_part0              120     288
u_part3                    5       90
other                      378     358
=========================  ======  =====

u_part1 and u_part2 alone bring 826 nets to the lower channel, more than the
768 tracks that the router counts across the edge around it. The floorplan therefore cannot route with the pins at the L's corner and a
bank strip between that corner and the logic that serves the partitions.

Trials not kept
---------------

=====================================================  ========  ===============  ================
Trial                                                  Overflow  Die above 100 %  Setup, slow (ns)
=====================================================  ========  ===============  ================
after the change, as committed                         112,090   16.5 %           +0.101
u_part0 turned R0                                      91,822    14.7 %           -0.348
59 um column between the banks of each strip           106,279   16.1 %           -0.554
three logic channels, the lowest one below the strips  104,081   16.9 %           -0.385
=====================================================  ========  ===============  ================

Turning u_part0 to R0 moves its pin corner beside the upper logic channel,
and its nets into the lower channel fall from 412 to 131. It turns u_part0's
pins away from the L's corner, against the requirements, so it stays a
measurement for the floorplan review. The column between the banks gains
little, because the strips are crowded on TopMetal1 over their whole width.
The third trial puts a logic channel of 216 um below the lower strip, where
it meets the partitions' corners, and two more between and above the strips.
It ran with the grid's strap check off, because the partition straps in the
hub then end on the rail pair under the notch. The crowding only moves up to
the strips above the new channel::

  2052 nets must cross the edge of the area from (1108.8, 1440.0) to (3373.0, 2239.2) um, but at these settings the router counts 808 tracks across it

Wherever the strips lie across the hub, the logic on their two sides is
joined only by TopMetal1, and the traffic between the partitions' corner,
the banks and the hub's logic needs several times those tracks. A floorplan
that routes needs the review to change the bank arrangement, the partitions'
pin count at the hub, or the channel limit.

Not run or not checked
----------------------

Detailed routing of the top, its fill over the partitions, and the merge of a
routed top with the new partition GDS were not run. The partition was rerun in a build
area of its own from the synthesized netlist that the partition flow already
used. The top's RTL has changed since its netlist was synthesized, and the
newer netlist was not placed. The partition's own hand-off views in the shared build still carry the
old pins until the partition flow is rerun. The antenna diodes left out because no
row lies within 30 um rise from 1,032 to 1,149, since more pins now sit at
the crossing. Timing at the top rests on the partitions' views from
the flow's own extraction.
