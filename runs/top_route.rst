Top through the clock tree, stopped at global routing
=====================================================

The placed top was taken on with scan, spare cells and the clock tree, and
then stopped at global routing: the router finds about three times more wires
than the channels around the partitions can carry, so detailed routing, fill
and the final GDS were not started.

Scan and spares
---------------

All 5,672 flip-flops of the top become scan flip-flops after the floorplan.
After global placement eight chains are stitched by location. Chain c starts
at ``scan_in[c]``, which drives chain c mod 2 of partition c / 2 in the RTL,
and goes on from that partition's scan output through 709 of the top's
flip-flops to ``scan_out[c]``. The 82 ring_clk flip-flops sit in the middle of
chain 7 between two lockup latches (``sg13g2_dllrq_1``, open while the
launching clock is low), so both ends of every chain are on clk. No
synchronizer's first stage ends a chain segment. 130 spare clusters (one
plain flip-flop and four gates, inputs tied low) take 1.59 % of the cell area,
and every flip-flop lies within 120 um of one. A trace of the stitched
database from each scan output back to its scan input confirms the eight
chains and all 5,672 flip-flops; the same trace fails on a copy in which the
first lockup latch is bypassed::

  scan check: chain 7 changes from clk to ring_clk at u_ext_memory.g_return\[0\].u_return.entry_data\[154\]$_DFF_P_ without a lockup latch

A first stitch that put the ring flip-flops at the end of chain 7 failed the
shift mode by 18.6 ns, because the bound between ring_clk and clk also covered
the path into ``scan_out[7]``::

  scan_out[7] (output)                  -16.67    1.92  -18.59 (VIOLATED)

Clock tree
----------

The tree is built with clusters of eight and a skew bound of 0.2 ns, and is
balanced against the partitions' own insertion delay from their timing views
(0.85 to 1.01 ns at the slow corner). The constraints are then read again and
timing is repaired with 0.1 ns of hold margin::

  Clock net "clk": Sinks 5628, Latency 661.0 - 2099.2 ps, largest slew at a register 122.0 ps
  By the timer the registers of clk lie 362.7 ps apart, over all ways and edges, derates included.
  Clock net "ring_clk": Sinks 82, Latency 991.4 - 999.6 ps, skew 8.2 ps
  Inserted 409 hold buffers.

At the slow corner the partitions' clock pins see 0.69 to 0.73 ns, which with
their own 0.85 to 1.01 ns puts their registers near 1.6 to 1.75 ns. The top's
clk flip-flops see 1.8 to 2.2 ns (mean 2.11 ns), so they run about 0.4 ns
behind the partitions' registers. Only flat timing shows what that costs.

=========  ======  =================  ================
mode       corner  worst setup (ns)   worst hold (ns)
=========  ======  =================  ================
func       slow    -0.272             +0.123
func       fast    +1.983             +0.101
bist       slow    -0.272             +0.123
bist       fast    +1.983             +0.101
shift      slow    +0.363             +0.123
shift      fast    +4.797             +0.101
=========  ======  =================  ================

The wires are estimated from the placement, with propagated clocks. The
setup misses (TNS -6.23 ns) end at registers behind the banks' read data,
such as ``u_ext_memory.g_bank[2].u_bank.otr_read[1]``.

Global routing
--------------

The router stops with congestion. The worst spot lies at the lower bank
strip, and 15 % of the die asks for more tracks than it has::

  Tightest area (1929.6, 1353.6) (1958.4, 1382.4) um: 929% of what detailed routing can fill; 14.8% of the die is above 100%.
  2318 nets must cross the edge of the area from (72.0, 1389.6) to (2203.2, 1980.0) um, but at these settings the router counts 764 tracks across it

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Metal2          189927         78850           41.52%             0 / 13 / 37324
  Metal3          394923        142815           36.16%            45 /  0 / 12088
  Metal4          578717        226603           39.16%             0 / 31 / 31155
  Metal5          603598        240444           39.84%            11 /  0 /  7958
  TopMetal1        36334         41554          114.37%             0 /  4 / 26870
  Total          1803499        730266           40.49%            56 / 48 / 115395

The overflow sits in the 40 um channels and at the crossing where they meet,
beside u_part1's top-right corner. Each partition has 194 pins on its top edge
(Metal2) and 263 on its right edge (Metal3), and the orientations turn these
edges towards each other: u_part1's right edge and u_part2's mirrored left
edge face one 40 um channel, u_part1's top edge and u_part0's mirrored bottom
edge face the other. That channel pair must carry 526 and 388 nets, where it
offers about 180 vertical and 190 horizontal tracks without any adjustment.
The partitions' abstract blocks every layer up to TopMetal2, so nothing
crosses a partition, and the banks leave only Metal5 and TopMetal1. u_part1,
in the corner, has no other way out: its 457 pins meet about 370 tracks in
its two channels together, so it cannot be routed even with every track
used. Without any layer adjustment the overflow keeps the same places, in the
channel between u_part1 and u_part2, at the crossing and along the lower
bank strip.

Two global-route trials (not kept), on the first placement of this series,
measured how far each cause goes:

=========================================  ===============  ==========  =========
trial                                      die above 100 %  worst spot  overflow
=========================================  ===============  ==========  =========
as placed, 40 um channels                  15.3 %           880 %       121,308
partition abstract open on TopMetal1       21.4 %           888 %       100,548
same, channels of 120 um, adjustment 0.15  18 %             493 %       not given
=========================================  ===============  ==========  =========

Neither comes near a routable top. The channel limit, the pin edges and the
partitions' layers are requirements or the partition's own, so the floorplan
needs a decision before routing. A diode beside every partition input could
not be placed where no row lies within 30 um of the pin: 962 diodes stand, 993
were left out.

Not run or not checked
----------------------

Detailed routing, antenna repair after routing, decap, fill, the final GDS,
extraction and the sign-off slack and electrical checks, which need a routed
layout. The GDS merge was tried on a GDS streamed from the clock-tree stage:
the four partitions took the partition's routed GDS, its 36 cells whose names
clash with the top's but differ (the SRAM's inner cells among them) were
renamed, and no cell was left empty.
