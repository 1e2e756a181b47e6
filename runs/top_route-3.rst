Top global route with the banks on the hub's far edges
======================================================

The record top_route-2 left the top with 112,090 of global-route overflow,
most of it over the lower bank strip. The partitions' pin corners meet at the
crossing beside the hub's lower left corner, and the four bank strips, which
block Metal1 to Metal4, stood between that corner and the hub's two logic
channels. The router found 2,722 nets that had to reach the lower channel
across 768 tracks. The banks now stand along the top edge and the notch's
vertical edge, and the hub's logic is one region that touches the crossing,
the gap beside u_part0 and the band under the notch. The overflow falls to
22,769. It now lies at the crossing and in the 40 um channels, which the bank
arrangement cannot widen, so the top still does not route.

Estimate
--------

Counted on the placed netlist of top_route-2:

=======================================  =======================
Item                                     Nets or pins
=======================================  =======================
signal nets of each partition            457 (194 top edge, 263 right edge)
nets joining two or more partitions      101
signal nets of each bank array           175 to 178
llr ports, clk and rst_n                 53
=======================================  =======================

Track capacity follows from the pitches: Metal2 and Metal4 carry 2 / 0.48 um
vertical tracks per um together, Metal3 and Metal5 carry 2 / 0.42 um
horizontal tracks, and TopMetal1 adds one vertical track per 2.28 um, less
its straps. A bank strip lets only TopMetal1 through vertically.

=====================================================  ==============  ============
Boundary                                               Tracks          Nets
=====================================================  ==============  ============
lower logic channel, as the router counted it          768             2,722
hub's left edge beside u_part0, 1,070 um, horizontal   about 5,100     263
hub's lower edge above u_part2, 864 um, vertical       about 3,900     194 and more
40 um channel, vertical (Metal2, Metal4, TopMetal1)    about 183       526
40 um channel, horizontal (Metal3, Metal5)             about 190       388
=====================================================  ==============  ============

With no bank between the corner and the logic, the hub's edges offer several
times the 1,828 partition nets. The two channels between u_part1 and its
neighbours stay short by about 2.8 and 2 times, because the pins of two
partitions face each other across 40 um. TopMetal1 over u_part0 relieves the
horizontal one. Nothing relieves the vertical one, because TopMetal1 runs
along it. That part of the overflow was expected to remain.

Three arrangements were compared on the geometry before any run. Above
u_part0 the hub has 459 um, so two bank rows facing each other across it
leave a channel of 19 um. A column two banks wide under the top row leaves
the logic above u_part0 joined to the rest of the hub by a neck of 99 um,
with about 450 vertical tracks for the traffic of five arrays. A row of four
along the top edge with a column one bank wide along the notch has neither
fault, and was chosen.

Arrangement
-----------

The row holds banks 1 and 0 side by side (a1, b1, a0, b0), R0 with their pins
facing down. It ends at the notch and reaches 706 um over u_part0, 239 um
above it. The column under b0 holds a3 and b3 back to back, then a2 and b2.
b0 and a3 face one channel of 80 um, b3 and a2 another, and b2 faces the
hub's logic below it. Each bank's two arrays are adjacent. The channels open
into the logic to their left. The column ends 60 um above the notch's lower
corner, where the 53 llr, clock and reset pins now sit on two tracks each
(0.84 um). With 80 um channels and that room, the column needs a die height
of 2,773.8 um, just inside the 2,774.5 um that the 50 % utilization gives,
and the floorplan stops if it does not fit. The partitions, their
orientations, the 40 um gaps and the decision and ring pins are unchanged.

.. image:: ../doc/images/top_placed.png

Three faults came up on the way and were fixed in the scripts:

- Rows of the hub and of the band that abut at the notch's edge left the hub's
  part of them without Metal3 straps, and the grid stopped on an unrepaired
  channel. The rows below the notch now run through the hub and the band in
  one piece.
- The partition straps that cross the hub took the rail pair along the notch's
  lower edge as their upper end, because no bank strip cut that pair any
  more, and the grid check failed on them. Only straps under the notch end on
  that pair now. The others pass over it to the ring, as before.
- Two synchronizer first stages fell together at the end of a chain segment,
  and moving the last one place inwards left the other one at the end. A first
  stage at an end now trades places with the nearest member that is not one.
  The scan check then traces all 5,672 flip-flops on the eight chains.

Results
-------

Both columns come from the same netlist and partition views. Timing is after
the clock tree with propagated clocks and wires estimated from the placement.

=======================================  ==============  ==============
Figure                                   top_route-2     Banks on edges
=======================================  ==============  ==============
total overflow                           112,090         22,769
die above 100 %                          16.5 %          3.7 %
worst gcell                              1667 %          1272 %
TopMetal1 usage                          59.8 %          31.0 %
worst setup, slow, func and bist (ns)    +0.101          +0.111
worst hold, slow and fast (ns)           +0.188, +0.100  +0.175, +0.100
worst setup, slow, shift (ns)            +1.294          +1.180
worst setup after placement, slow (ns)   -0.541          -0.150
utilization after placement              55.3 %          55.0 %
antenna diodes kept, too far from a row  889, 1149       1227, 884
=======================================  ==============  ==============

The router's summary::

  Tightest area (1166.4, 1094.4) (1195.2, 1123.2) um: 1272% of what detailed routing can fill; 3.7% of the die is above 100%.
  2355 nets must cross the edge of the area from (1108.8, 1130.4) to (2203.2, 1980.0) um, but at these settings the router counts 1950 tracks across it

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Metal2          186071         31330           16.84%             0 / 16 / 4318
  Metal3          395710        135937           34.35%            17 /  0 / 6282
  Metal4          575046        196721           34.21%             0 / 14 / 4103
  Metal5          588385        184046           31.28%             9 /  0 / 4533
  TopMetal1       106514         33036           31.02%             0 /  4 / 3533
  Total          1851726        581070           31.38%            26 / 34 / 22769

The congestion report now lists all 7,255 crowded gcell edges. Summed by
region (the earlier report held only its 20,000 worst edges, so its sums are
lower bounds):

=============================================  ===========  ==============
Region                                         top_route-2  Banks on edges
=============================================  ===========  ==============
hub, away from the partitions' corner          32,730       183
within about 350 um of the partitions' corner  37,058       20,265
band and u_part3's corner                      4,897        1,735
elsewhere                                      8,851        16
=============================================  ===========  ==============

Within the corner, a square of 400 um at the hub's lower left holds 6,593, the
partition edges next to the crossing 7,396, the channel between u_part1 and
u_part2 3,515, and the channel between u_part1 and u_part0 with the crossing
2,091. The first of these is horizontal demand in the 120 um of rows between
the gap above u_part2 and the rail pair along the notch's lower edge, which carries the
wires from the crossing and from u_part3 eastward and westward. The rail pair
takes 62 um of Metal5 across the whole hub.

Reading a bank is the tightest path at the top. The macro's clock to output
takes 6.77 ns at the slow corner, and two gates follow before the BIST read
register. The worst such path of each array after the clock tree:

=========  ====  ====  ====  ====
Array      0     1     2     3
=========  ====  ====  ====  ====
a (ns)     0.14  0.36  0.31  0.11
b (ns)     0.29  0.72  0.14  0.16
=========  ====  ====  ====  ====

The worst, from a3 into ``u_ext_memory.g_bank[3].u_bank.g_bist[0].u_bist.u_engine.read_data[10]``,
meets by 0.111 ns, so the read registers sit next to their banks.

The first drop estimate was rerun on the new placement with the same power
assumption as the record top_ir_ring. Its tap candidate over the hub now sits
at the hub's middle (1,591.7 um), because the strips it referred to are gone.

=====  ===================  ===================
Rail   top_ir_ring          Banks on edges
=====  ===================  ===================
VDD    2.48 % / 2.19 %      2.52 % / 2.21 %
VSS    2.58 % / 2.39 %      2.27 % / 1.81 %
=====  ===================  ===================

Each entry gives the drop with the starting taps and with the taps the
script chose. The top's share of 1.0 % is still missed.

Trials not kept
---------------

A cap on cell density over a square at the hub's corner beside the crossing
was meant to leave tracks to the fanning wires. It lengthened them instead:

=====================================  ========  ===============  ================
Trial                                  Overflow  Die above 100 %  Setup, slow (ns)
=====================================  ========  ===============  ================
no cap, as committed                   22,769    3.7 %            +0.111
40 % over 300 um                       26,744    4.1 %            +0.131
25 % over 450 um                       30,713    5.5 %            -0.359
=====================================  ========  ===============  ================

Next steps
----------

The rail pair along the notch's lower edge needs to span only the band. Kept
out of the hub, it would free Metal5 and about 89 um of rows right above the
crossing. The vertical channel between u_part1 and u_part2 cannot carry its
526 nets at 40 um, whatever the hub holds, so the review has to change the
partitions' pin count on those two edges or the channel limit there.
Registers of the boundary exchange between u_part1 and u_part2 placed in that
channel, level with the pins, would take part of its nets off the vertical
path, but the channel has no rows today.

Not run or not checked
----------------------

Detailed routing was not started, since 3.7 % of the die stays above capacity.
Timing with routed or extracted wires and the sign-off checks were not rerun
on the new placement. The floorplan check of
the repository holds targets for the partition only, so the new bank
arrangement was checked by the flow's own checks (grid, scan trace,
placement) and by the picture. The runs used the netlist and the partition
views of top_route-2. The top's newer RTL and the partition's hand-off views
in the shared build were not used.
