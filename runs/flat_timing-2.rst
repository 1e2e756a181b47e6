flat_timing-2: the routed top with its partitions, on extracted wires
=====================================================================

The routed top after its ECO round (eco_final, channels of 240, 160 and
120 um) was timed flat with the routed partition netlist after its own ECO
round in all four instances. The top's SPEF is the one its sign-off extracted
(record top_signoff-2), and each partition instance reads the partition's
sign-off SPEF with ``read_spef -path``. Each run takes one mode at one corner. The
targets are ``make flat-timing`` and ``make clock-report``.

Timing
------

Slack in ns. The boundary columns are paths that cross a partition's edge.

=====  ====  =======  ======  ==============  =============
Mode   Cnr   Setup    Hold    Boundary setup  Boundary hold
=====  ====  =======  ======  ==============  =============
func   slow  +0.009   +0.394  +0.875          +0.714
bist   slow  +0.009   +0.394  +0.875          +0.714
shift  slow  +0.427   +0.394  +3.724          +0.714
func   fast  +2.819   +0.121  +2.844          +0.256
bist   fast  +2.819   +0.121  +2.844          +0.256
shift  fast  +5.564   +0.137  +6.476          +0.256
=====  ====  =======  ======  ==============  =============

Before the top's ECO round (the flow's final layout) the same runs read
+0.070 ns setup and +0.069 ns hold; the round's hold margin of 0.1 ns raised
hold and cost 0.06 ns of setup at the slow corner.

No endpoint violates in any mode or corner, but the flat setup margin at the
slow corner is 9 ps. It is tighter than the top's own sign-off on the
partition views, because the flat run sees the partitions' real clock
arrival, which is later than their views say (below).

Clock insertion and skew
------------------------

Register arrivals of ``clk`` in ns, early to late, and the skew between
registers.

=================  ====  ===============  ======
Level              Cnr   Arrival          Skew
=================  ====  ===============  ======
partition alone    slow  1.185 to 1.413   0.103
top alone          slow  1.666 to 2.116   0.274
flat, all          slow  1.625 to 2.116   0.320
partition alone    fast  0.470 to 0.584   0.064
top alone          fast  0.703 to 0.914   0.137
flat, all          fast  0.688 to 0.914   0.153
=================  ====  ===============  ======

Against its timing view, a partition's flops in the flat run arrive 0.028 ns
earlier at the earliest and 0.095 ns later at the latest at the slow corner. The view's late insertion is short
by about the 5 % late derate, as in flat_timing-1. ``ring_clk`` has 81
registers with 0.014 ns of skew at the fast corner.

Not run: the partitions' SPEF against a partition layout other than the one
signed off in part-signoff-3; pulse width.
