part-1: strap grid of the partition
===================================

The first run of the real partition netlist (21,713 cells, 3,819 registers)
placed a 1103.52 x 1009.26 um core, eleven strap pitches wide. The abstract
showed the TopMetal1 supply pins off the intended grid::

   VDD: 96.32-100.32 ... 1099.52-1103.52 (cut by the die edge)
   VSS: 46.16-50.16 ... 1049.36-1053.36

The grid generator measures a strap's offset to its centre and laid VSS
first, and a strap centred on the die edge is cut in half. Such a block
placed mirrored at the top would put VDD pins under VSS straps.

The straps are now laid per net: VSS centred at (n + 1/4) pitches and VDD at
(n + 3/4) pitches of 100.32 um, and the partition is (n + 1/2) pitches wide.
A copy mirrored about the y axis then keeps both nets on the same grid, and no
strap reaches the die edge. One spare row above and below the core keeps the
Metal1 rails' ends inside the die. The floorplan check holds every strap to
this grid.

Timing of this run at global placement: worst setup slack +0.33 ns, worst
hold slack -0.43 ns (func, slow corner).
