Top placed with the partition's own view
========================================

The provisional partition view was replaced by the partition flow's abstract
and Liberty files, written from its placed design: 1053.36 by 1062.18 um,
TopMetal1 supply straps 4.0 um wide on a 100.32 um pitch, VSS a quarter and VDD
three quarters of a pitch from the partition's lower left corner. The die grew
to 3372.96 by 2729.16 um.

With 40 um channels the mirrored partitions' straps cannot share one phase with
u_part1 and u_part0: a width of 10.5 pitches plus 40 um leaves u_part2's and
u_part3's straps 10.16 um off the top's straps, and the grid left every
partition unjoined::

  [WARNING PSM-9098] Cut off from the main part of net VDD: 4 part(s) with 0 cell and 4 block pins.

Each partition strap is now carried on in TopMetal1 to the ring rails of its
net below and above the partitions, or to the rail pair under the notch, with
its own vias onto the Metal5 rails. A strap that would come within spacing of
the other net stops the step (seen with the top's straps shifted by 38 um).
The floorplan check found every supply shape joined::

  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

The first placed run missed timing on one path of the LLR input, whose
llrw_valid register sits by u_part1 and feeds logic by the notch, and the drop
peaked at the left end of the lower logic channel, where the rows start 85 um
from the first VDD strap. Setup is now repaired right after sizing, and a strap
pair runs along the hub's left edge.

=========================================  ==========  ==========
figure                                     before      after
=========================================  ==========  ==========
worst slack, func and bist (slow, placed)  -0.641 ns   +0.742 ns
total negative slack                       -0.64 ns    0.00 ns
VDD drop, partitions and top               4.48 %      2.93 %
VSS drop, partitions and top               2.88 %      2.88 %
VDD / VSS drop, top's cells and banks      --          1.74 / 2.04 %
utilization (placed)                       51.6 %      51.6 %
=========================================  ==========  ==========

The drop in the partitions' area (2.6 to 2.9 %) is reported at one node for
each partition, so its whole current enters one strap there, which overstates
it. The figures use the same power assumption as the first estimate, and the
top's constraints are still the provisional set. Not checked: hold, the fast
corner, routing, and the view that the partition flow writes after its clock
tree.
