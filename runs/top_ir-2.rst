top_ir-2: the top's drop on the routed revised L
================================================

Sign-off's drop check (``signoff run signoff/sccc_top.toml --only power,ir``, each run in its own folder) on the
routed top of top_route-5, with each partition at its own run's 41.5 mW (power_mw 242.8 mW in all). The taps of the
drop estimate (top_ir_l) were chosen on a die of 2,608.2 um; the routed die is 2,615.76 um tall, so the three taps on
the top edge lay below the ring and the whole sign-off of top_signoff-3 could not run the check::

  error drop/VDD: power.sources: ['TopMetal1', 1032.74, 2566.48] lies on no wire of VDD

The top edge's ring of the routed top lies at y 2,581.72 to 2,611.72 (VDD) and 2,549.72 to 2,579.72 (VSS) on
TopMetal1, read from the final database; the taps moved onto its centre lines.

=====  =============================================================  ===========  ===========  ==============================
run    VDD taps changed                                               VDD          VSS          worst VDD point
=====  =============================================================  ===========  ===========  ==============================
1      top edge on the ring (1032.74 and 1632.74 at y 2596.72)        1.272 %      1.226 %      band under u_part1, (1777, 1335)
2      as 1, the top tap at 1032.74 moved to 1846.92, over u_part1    1.620 %      1.226 %      u_part0's left edge
3      as 1, the bottom tap at 2221.24 moved to 1746.6, under         1.239 %      1.226 %      band, (1777, 1335)
       u_part2's VDD strap at that x
=====  =============================================================  ===========  ===========  ==============================

Run 2 took the top edge's tap from u_part0, whose left half then fed only from the left edge. In run 3 the band's worst
point is fed up u_part2's strap from a tap straight below it, and both rails meet the top's share of 1.25 %. With the
partition's 0.310 % (VDD) and 0.235 % (VSS), the sum at 1.25 times the power is 1.94 % and 1.83 %, against 2 %. The
partitions' TopMetal1 straps of 4 um carry most of the drop; straps of 12 um would give about 1.08 % (top_ir_l).
