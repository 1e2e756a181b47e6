top_signoff-4: whole sign-off of the revised top with the taps on the ring
==========================================================================

The layout of top_route-5, with the pending list cleared of the rows that top_signoff-3 found empty and the taps of
top_ir-2 run 3, was signed off whole with ``make top-signoff TOOL_THREADS=6 TOP_SIGNOFF_ARGS=--record`` (commit
5eb5a92, 40 minutes)::

  PASS  slack        69 of 69 items passed, 456 s
  PASS  lvs          11 of 11 items passed, 885 s
  PASS  ir           2 of 2 items passed, 934 s
  PASS  mutants      2 of 2 items passed, 1379 s
  OPEN  drc          3 of 15 items passed, 1932 s
  SIGNOFF OPEN sccc_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

Every check passes but drc, and every failing drc item stands in the pending list: global Metal1 to Metal4 and Activ
density over the rectangle, 12 windows per metal layer lying 61 to 100 % over the notch, TopMetal2, and 15 Activ windows,
three of them only 37 % over the notch. The partition is a black box proven by part-signoff-4's report, so its
transistor compare and its SRAMs' off-grid pins are not repeated here, and the top's power counts each partition at
that run's 41.5 mW (242.8 mW in all).

==================  ====================================
figure              value
==================  ====================================
setup, slow         +0.134 ns (func and bist)
hold, fast          +0.095 ns
drop                1.239 % (VDD), 1.226 % (VSS)
die                 3,704.16 x 2,615.76 um, 9.689 mm2
cells               25,721 synthesized, 34,277 placed
router markers      0
density markers     81, all under pending rows
==================  ====================================

This run fed each rail from seven points: six along the ring and the one where the band meets the left edge. The
requirements let the chip grid tap in six times per rail, so the drop of this run is not the block's figure; the
six-tap figure is in top_ir-3.
