part-4: placed partition for the top's first views
==================================================

The current partition flow, through detailed placement, on the synthesized
partition (21,689 cells, 3,819 registers, 543,360 um2 with the macros).

Floorplan
---------

==========================  =============================================
Item                        Value
==========================  =============================================
Die                         1053.36 x 1062.18 um (10.5 strap pitches wide)
Core                        1053.36 x 1054.62 um, one row in from the top
                            and bottom edges
Utilization at placement    56.8% (cells 436,552 um2, macros 194,159 um2)
Macros                      ``u_inner_alpha_mem`` MX at (0.42, 3.78),
                            ``u_outer_alpha_mem`` R0 at (0.42, 168.94),
                            ``u_llr_mem`` MX at (0.42, 240.86) um
Signal pins                 194 on the top edge (Metal2), 263 on the right
                            edge (Metal3)
Supply straps               TopMetal1, 4 um wide, pitch 100.32 um, VSS at
                            (n + 1/4) and VDD at (n + 3/4) pitches
Scan                        2 chains of 1,910 and 1,909 flip-flops
Spares                      68 clusters, 1.6% of cell area, every flip-flop
                            within 120 um of a spare flip-flop
==========================  =============================================

Timing
------

Slow corner, ideal clocks, wires estimated from the placement:

====================  =================  ========  ========  ==========
Stage                 Mode               WNS (ns)  TNS (ns)  Hold (ns)
====================  =================  ========  ========  ==========
global placement      func               -0.161    -0.308    -0.430
global placement      bist               -0.161    -0.308    -0.430
global placement      shift              0.000     0.000     -0.430
detailed placement    func, bist         0.000     0.000     -0.441
====================  =================  ========  ========  ==========

Worst setup slack after detailed placement is +0.58 ns. Hold has not been
repaired yet. The hold misses are the SRAMs' address and BIST inputs, as the
design description expects (about one hold buffer for each SRAM input).

Checks
------

The placed netlist was proved equal to the RTL (scan outputs taken off, scan
enable held at 0, spare cells removed from a copy). The partition's
constraints pass the early sign-off run in all three modes with the port
entries of a trial configuration; the committed configuration still lacks
the modes and port entries, and fails there. The floorplan check passes, and
fails on its damaged copy as it must.

Not yet run: clock tree, routing, extraction, hold repair, IR drop.
