stub-1: pins and grid on a stand-in netlist
===========================================

Before the partition RTL existed, the flow was brought up on a stand-in of
``sccc_part`` with the real ports and the three SRAM wrappers (7,104 cells,
1,535 registers). It was never committed.

Two faults stopped the run. The power grid step failed with
``PDN-0179 Unable to repair all channels`` because the grid script called
``pdngen`` itself and the flow's step called it again; the script now only
defines the grid. Pin placement then failed on the right edge::

   [ERROR PPL-0093] Pin group of size 112 does not fit in the constrained region 0.00-706.86 at RIGHT edge on a single metal layer. First pin of the group is nii_in_kind.

The same constraints placed every pin on the floorplan before the grid
(3,390 free slots, 80 left out) and failed after it (2,299 free, 431 left
out): the grid's rails break the runs of free slots that a group needs. The
pins are now placed in the floorplan step, ahead of the grid, and fixed.
Splitting each interface into a request group and a response group was kept.

The run reached global placement with a worst slack of -0.26 ns by the
placer's estimate. No other figure of it carries over to the real netlist.
