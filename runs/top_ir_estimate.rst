First static drop estimate of the placed top
============================================

The drop was computed on the placed top with the chip grid's six taps per rail
on the ring as the only sources, each 10 um square, at 1.2 V. Power is 1.25
times an assumed continuous decoding power: every partition draws 25 mW, and
the top's cells and banks toggle at a vectorless input activity of 0.2, both
scaled by 1.25 (161 mW in total, 36 mW of it the top's own). Each partition's
power is set on the instance. The partition view is the provisional one, so
the figures are estimates.

The first grid had a 10 um ring (Metal5 along the horizontal edges, TopMetal1
along the vertical ones) and its sixth tap on the right edge beside u_part3.
The worst drop sat in the band under the notch, fed only from far taps through
the Metal5 rail pair along the notch's edge. The ring was widened to 30 um and
the right tap moved level with the band, which gave::

  Net              : VDD
  Worstcase IR drop: 3.34e-02 V
  Percentage drop  : 2.78 %
  Net              : VSS
  Worstcase IR drop: 3.62e-02 V
  Percentage drop  : 3.02 %

=====================================  =========  =========
figure                                 before     after
=====================================  =========  =========
VDD drop, partitions and top           4.81 %     2.78 %
VSS drop, partitions and top           4.70 %     3.02 %
VDD drop, top's cells and banks only   2.23 %     1.49 %
VSS drop, top's cells and banks only   2.18 %     1.81 %
=====================================  =========  =========

The top's share of the limit is 1.0 %, so the grid still misses by a factor
of about three. Metal5, the only horizontal layer above the banks, is thin
(0.103 ohm per square), so the ring's long sides and the rails under the notch
carry the taps' current sideways poorly. The analysis also reports each
partition at one node, so the drop inside the partitions' area is probably
overstated. Not checked: current density, the partitions' real strap width
and power, and taps placed by a load map.
