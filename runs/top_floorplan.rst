First floorplan and placement of the top
========================================

The top was synthesized with ``sccc_part`` as a black box and taken through
placement with a provisional partition view (1.0 by 1.0 mm, pins near the
corner of its top and right edges, TopMetal1 straps 2.2 um wide on an 80 um
pitch), because the partition's own abstract did not exist yet. Timing and
the sizes below rest on that view and are estimates.

The die is sized from the synthesized cell area so that cells and banks fill
50 % of the top's own area (the core less the notch and the four partitions)::

  cells 420257 um2, banks 707853 um2, own area 2256219 um2 at 0.50
  die height 2668.7 um: area 2668.2, left leg 2176.1, hub 2175.2, band 2256.1

Three faults were found on the way and fixed in the scripts.

The power grid stopped with unconnected rails in the 40 um gaps between the
partitions, where no TopMetal1 strap of one net passes, and in slivers of rows
beside the banks. Rows are now made only where the top's logic goes: above
u_part0, in the two logic channels between the bank strips (less the macro
halo) and in the band under the notch. The gaps stay wiring channels.

Once the die grew, the rail pair along the notch's lower edge ran through the
lower logic channel and covered the rows there; rows now keep clear of it.

The bank strips were centred in the hub, which left 43.84 um between u_part0
and the banks against the 40 um limit. They now sit against the hub's left
edge, and the spare 16 um lies beside the notch.

========================  ==========  ==========
figure                    before      after
========================  ==========  ==========
u_part0 to bank gap       43.84 um    40.00 um
worst slack, func (slow)  --          +0.388 ns
worst slack, bist (slow)  --          +0.388 ns
utilization (placed)      --          51.2 %
========================  ==========  ==========

The slack is taken after sizing and legalization. At the end of global
placement, before sizing, it reads -4.08 ns on unsized frame control logic
(1.5 ns slews), which the sizing step removes. The worst paths after sizing
are the boundary exchange between u_part0 and u_part3, which crosses the die
through one register.

Not checked: the top's own constraints (a provisional set with the
architecture's port budgets stood in, without mode settings, so func and bist
are the same), hold, the fast corner, routing, and the real partition view.
