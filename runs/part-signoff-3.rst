part-signoff-3: the partition with its pins along the edges, no fill on the top layers
======================================================================================

Three changes since part-signoff-2 reached the partition. Its pins went back
along the two edges around the pin corner (record top_route-4), the SRAM
wrappers hold the macros idle while test_enable is high (design review, R25),
and the metal fill stops at Metal5: TopMetal2 belongs to the chip grid, and
the top routes and fills TopMetal1 over the partitions. The partition was
rebuilt from a clean checkout through the GDS, its parasitics extracted by
sign-off, repaired by the ECO stage and signed off (commit 12bb4f2 for the
configuration; the layout is the same as at commit b62bc54).

Only the density of the two top layers fails, and both stand in the pending
list::

    FAIL  drc          3 of 5 items passed
            fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The partition alone holds only its TopMetal1 supply straps (about 8 % of its
area) and no TopMetal2. The merged top carries TopMetal1 fill over the
partitions from its own flow, and TopMetal2 comes with the chip grid.

===============================  ==================  ==================
Figure                           part-signoff-2      part-signoff-3
                                 (pins at corner)    (pins along edges)
===============================  ==================  ==================
Setup slack, slow (ns)           +0.486              +0.596
Hold slack, fast (ns)            +0.133              +0.121
IR drop (% of 1.2 V)             0.282               0.238
Cell area (um2)                  459,328             456,427
Utilization (%)                  58.4                58.2
Clock skew (ps)                  104                 98
Power, workload (mW)             40.3                39.4
Mutants, all / control (%)       96.7 / 85.0         90.0 / 90.0
===============================  ==================  ==================

The earlier layout with its pins along the edges (part-signoff-1) read
+0.693 ns of setup; the gated SRAM enables add a gate to each macro's enable
path. Not checked here: the stricter antenna deck on nets crossing the
partition's edge, which the top's antenna check covers from its side.
