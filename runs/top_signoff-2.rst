top_signoff-2: the routed top and its merged GDS
================================================

The top was built from the checkout through the merged GDS (record
top_route-4), its parasitics extracted by sign-off, repaired by the ECO stage
and signed off as ``eco_final``, with the partition of part-signoff-3 in all
four places. Sign-off ran five times on the way; each run found what the next
change took away.

==========================================================  =====================================================
Found                                                       Change
==========================================================  =====================================================
placed probe: 13 nets over the antenna ratio into           diode strips along the partitions' top and bottom
partition inputs (up to 1,184 against 200)                  edges (design review R26)
639 crossings between clk and ring_clk with no entry        crossings listed by scheme in the configuration
one slew (bank address pin, 0.632 against 0.595 ns) and     ECO round on sign-off's parasitics, with a buffer
one capacitance miss at the slow corner                     beside a macro input the repair leaves over its limit
LVS: the merged partition differs from its own GDS          the merge reads the partition's GDS over the
                                                            top's cells instead of copying shapes, which had
                                                            left out every cell instance below the partition
LVS: no proof that the partition is clean, since its own    a transistor netlist of the partition, with its
run is open on top-layer density                            SRAMs as black boxes
density windows over the notch above 75 % of metal          fill taken out of the notch, which the fill engine
                                                            had covered with 331,397 shapes
drop 1.48 % (VDD) and 1.47 % (VSS) against 1.0 %            none; see below
==========================================================  =====================================================

Last run
--------

The last run (commit f20dec1, layout ``eco_final``) ends::

    SIGNOFF FAIL sccc_top (not signed off): 26 passed; failed: drc, lvs, levels; open: antenna

Its levels check failed only because the pending list still held a row for it,
which is gone now. The other failures and the open antenna check stand in the
pending list with their reasons:

::

    FAIL  drc          3 of 17 items passed
            fail rule/AFil.g, AFil.g2, GFil.g, M1.j to M4.j, M1Fil.h to M5Fil.h (density)
            fail rule/TM2.c
            fail rule/metal1_pin_Offgrid: 12,288, 3,072 in each partition, on the kit's SRAMs
    ERROR lvs          11 of 12 items passed
            error inside/sccc_part: magic had not finished after 60 minutes
    OPEN  antenna      0 of 1 items passed
            fail nets: 16 nets break an antenna rule (ratios 205 to 327, at the partitions' side edges)

=============================  ===========================================
Figure                         top_signoff-2
=============================  ===========================================
Setup slack, slow (ns)         +0.013 (func and bist), +0.425 (shift)
Hold slack, fast (ns)          +0.137
Cells at synthesis             24,890
Cell area (um2)                629,790
Die (mm2)                      10.14 (3.654 by 2.775)
Wire length (m)                4.34
Coverage, lines / branches     98.2 % / 97.0 % (run of coverage and mutants alone)
Mutants, all / control         96.7 % / 85.0 % (same run)
Power, workload (mW)           78.9 in this run, 236.7 without the
                               partition's netlist (see below)
=============================  ===========================================

The drop read 1.48 % and 1.47 % in the runs before the partition's
transistor netlist was given, and 0.78 % and 0.81 % after it, on the same
layout and the same taps. The workload's power fell from 236.7 mW to 78.9 mW
at the same time, which is the four partitions' 39.4 mW each: with the
netlist in the configuration, sign-off left the partitions' power out. The
earlier figure stands in the pending list, where the row's reason starts with
``tool:``. Moving two taps to the left edge had made the drop worse (1.56 %
and 1.78 %, in runs of the drop alone).

The density rules fail because the notch, a fifth of the die's rectangle,
is kept free on every layer for the demodulator, and because the top draws
no Activ or GatPoly fill. The geometric rules of the kit's main deck pass on
the merged GDS; the extra rules were left out, as a release of this size
does.

Not checked: the stricter antenna deck of the closing notes, the kit's extra
DRC rules, and capture cycles of the scan chains.
