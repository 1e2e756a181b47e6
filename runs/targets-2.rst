targets-2: the project's target scripts on both routed levels
=============================================================

``make targets-part`` and ``make targets-top`` ran on the partition after its
ECO round (record part-signoff-3) and on the top after its ECO round (record
top_signoff-2), with the scripts of record targets-1.

=====================  ======================================================================  ======
Target                 Figure                                                                  Result
=====================  ======================================================================  ======
tm2, partition         no TopMetal2 shape in ``eco_final.gds``                                 PASS
spares, partition      1.65 % of cell area in 63 clusters, farthest flip-flop 87.0 um          PASS
utilization, part.     55.64 % over the core at the floorplan (54 %)                           FAIL
tm2, top               no TopMetal2 shape in the merged GDS                                    PASS
spares, top            1.55 % in 154 clusters; one flip-flop 132.8 um from its cluster's       FAIL
                       centre (``u_ext_memory.g_bank[1].u_bank.inr_tag2[3]``)
utilization, top       43.36 % over its own area (50 %); channels 160.02, 240.00 and 120.24 um  FAIL
ir_total               0.973 % (VDD) and 1.007 % (VSS) at 1.25 times, from sign-off's figures;  PASS
                       the top's figure leaves the partitions' power out (see below)
=====================  ======================================================================  ======

The top's spare clusters are placed after global placement, and the flip-flop
beyond reach belongs to bank 1's read pipeline; why the clusters leave it out
was not traced. The channel widths include the on-track placement of the
mirrored partitions (0.02 and 0.24 um).

The drop sum passes on sign-off's own figures, but the top's last run solved
its drop at 78.9 mW, without the four partitions' 39.4 mW each, once the
partition's transistor netlist was in its configuration (record
top_signoff-2). The run of the same layout with that power read 1.48 % and
1.47 %, which with the partition's 0.238 % gives about 2.15 % at 1.25 times
the power, over the 2 % per rail. The pending list carries that figure.

Not run: the drop sum on a workload other than sign-off's own.
