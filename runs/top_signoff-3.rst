Sign-off of the routed revised top
==================================

The whole sign-off ran on the layout of top_route-5 (``make top-signoff TOP_SIGNOFF_ARGS=--record``,
six threads, 39 minutes), with the partition taken as proven by its own run (part-signoff-4, whose
report passed on the same GDS that the merge used)::

  figures: bench_frame_cycles=5182 synth_cells=25721 die_area_um2=9.6892e+06 core_area_um2=4.9683e+06
  cell_area_um2=6.4337e+05 wire_length_um=2.8573e+06 power_mw=242.81 period_ns=8.333
  setup_slack_ns=0.1342 hold_slack_ns=0.095147 timed_endpoints=42575
  SIGNOFF FAIL sccc_top (not signed off): 26 passed; failed: antenna, ir, drc, lvs

Timing, the clock tree, constraints, electrical limits, routing, placement, macros, grid, levels,
goals, equivalence, structure, crossings, the bench, coverage, mutants and the gate-level runs pass.
Setup meets with 0.134 ns at the slow corner and hold with 0.095 ns at the fast corner, in func,
bist and shift. The router's checker finds no marker. The figures were written to the record.

What fails
----------

=========  ==================================================================================
Check      Cause
=========  ==================================================================================
antenna    Passes; the pending row sccc_top:antenna (side-edge inputs of the first floorplan)
           has nothing under it any more.
lvs        11 of 12 items pass; the pending row sccc_top:lvs:inside/sccc_part has nothing under
           it, since the partition is proven by its own report.
drc        Only the density rules that the pending list already holds fail: M1.j to M4.j and
           M1Fil.h to M5Fil.h (the notch, kept empty), TM2.c (no TopMetal2), AFil.g and AFil.g2
           (Activ, 1 global and 15 windows of 800 um over and beside the notch). GatPoly now
           passes with the merge's front-end fill, so the row sccc_top:drc:rule/GFil.g has
           nothing under it, nor has sccc_top:drc:rule/metal1_pin_Offgrid.
ir         Not run: three of the chip grid's taps in the configuration lie off the layout's
           wires. They were chosen on a die of 2,608.2 um; this die is 2,615.76 um tall, so the
           taps on the top edge lie below the ring's TopMetal1 there.
=========  ==================================================================================

::

  error drop/VDD: power.sources: ['TopMetal1', 1032.74, 2566.48] lies on no wire of VDD
  error drop/VSS: power.sources: ['TopMetal1', 1701.94, 2534.98] lies on no wire of VSS

With the three taps moved onto the ring's TopMetal1 in a copy of the configuration (the same x,
y 2,596.72 for VDD and 2,565.22 for VSS; run with --only ir, not committed), the drop reads 1.272 %
on VDD, 0.022 over the top's share of 1.25 %, at a cell in the band over u_part2 by the strip's
mouth, and 1.226 % on VSS::

  fail drop/VDD: 1.2724 % (at most 1.25), 15.3 mV at _35579_ (1777.39, 1334.71)
  pass drop/VSS: 1.2256 % (at most 1.25), 14.7 mV at u_part0 (114.997, 1908.41)

With the four stale pending rows taken out and the taps placed for this die, every other failing
item stands on the pending list, and the drop decides between an open verdict and a failing one.

Not checked: the drop's sum with the partition's, the kit's extra rules (left out
for a release of this size) and the inside of the partitions and the banks (black boxes).
