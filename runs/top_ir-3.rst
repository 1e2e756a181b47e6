top_ir-3: the top's drop with six taps per rail
===============================================

The requirements let the chip grid tap in six times per rail along the outer edges. The taps of top_ir-2 and
top_signoff-4 were seven per rail (six on the ring's bottom and top sides and the one where the band meets the left
edge), so a tap per rail had to go. Each set below was run alone with ``signoff run ... --only power,ir`` on the layout
of top_route-5 (242.8 mW with each partition at its own run's 41.5 mW). Every set keeps the band's tap on the left edge
and the two top-edge taps of VDD over u_part0 and u_part1; bottom taps stand on the ring under a partition strap of
their rail.

=====  ===============================================  ======================================  ========  ========
set    VDD bottom taps (x, um)                          VSS bottom taps (x, um)                 VDD       VSS
=====  ===============================================  ======================================  ========  ========
7      1332.74, 1746.6, 2432.74, 3232.74                778.24, 1278.24, 2078.24, 2478.24,      1.239 %   1.226 %
       (seven taps, top_ir-2)                           2978.24
A      1332.74, 1746.6, 3050.74                         778.24, 1278.24, 2078.24, 2978.24       1.379 %   1.272 %
B      1332.74, 1746.6, 3232.74                         as A                                    1.399 %   1.272 %
C      1332.74, 1846.92, 3050.74                        778.24, 1278.24, 1897.08, 2978.24       1.345 %   1.289 %
E      1332.74, 1947.24, 3050.74                        778.24, 1278.24, 1997.4, 2978.24        1.322 %   1.277 %
=====  ===============================================  ======================================  ========  ========

The worst point of VDD stays in the band over u_part2 (1868.23, 1182.86), where the band is fed up u_part2's 4 um
TopMetal1 straps from the bottom ring and down u_part1's from the top ring. Set E, now in the configuration, misses the
top's share of 1.25 % by 0.07 % (VDD) and 0.03 % (VSS). With the partition's 0.310 % the plain sum at 1.25 times the
power is 2.04 % on VDD, over 2 %. The cause is the partitions' strap width: with 12 um TopMetal1 straps the drop
estimate of top_ir_l read about 1.1 %, which needs the partition run again with wider straps and the top joined to
them. Not run: the whole sign-off and ``make targets-top`` with set E.
