part-6: the narrowed partition from synthesis to the filled GDS
================================================================

The narrowed interface (240 signal pins in place of 457) was taken through
synthesis, the revised floorplan, routing, fill, the ECO round on sign-off's
parasitics and the views. The layout is the one that record part-signoff-4
signs off.

Die size
--------

The narrowing adds chunk senders and receivers: 23,105 cells and 4,128
registers after synthesis, against 21,879 and 3,877 before. Sized at 54 %
with one tie cell for every tied pin, as the floorplan step gives them, the
die missed the area goal::

    partition: cells 452167 um2, macros 194159 um2, core 1063.50 x 1126.44 um

That is 1063.5 x 1133.98 um, 1,205,990 um2 against 1,170,000 um2. Of the
cell area, 27,000 um2 were some 3,700 tie-high cells on the reset pins of
flip-flops without a reset. The floorplan step now leaves the tied nets
whole, and before global placement each tie cell takes at most eight pins
that lie together (512 tie cells). The sizing counts the netlist as the
floorplan holds it, so the starting utilization stays on target.

The width is 1,063.52 um, so that one partition and a 40 um channel span
exactly eleven strap pitches (11 x 100.32 um). At 1,063.5 um the top's second
copy in a row would sit 0.02 um off the strap grid and its tracks.

==========================  ======================  ======================
Figure                      One tie a pin           Ties for 8 pins
==========================  ======================  ======================
Cells counted (um2)         452,167                 424,368
Die (um)                    1063.50 x 1133.98       1063.52 x 1084.86
Die area (um2)              1,205,990               1,153,770
Starting utilization        not measured            54.00 %
==========================  ======================  ======================

Layout
------

==========================  ===============================================
Item                        Value
==========================  ===============================================
Signal pins                 240 on the top edge, x from 4.80 to 234.24 um
Antenna diodes              118, at most 5.52 um from their pins
Scan                        2 chains of 2,064 flip-flops
Spares                      63 clusters, 1.57 % of the cell area, farthest
                            flip-flop 101.7 um from its cluster
Decap                       11,584 cells (400 pF), placed before detailed
                            routing and kept by the ECO round
Global route                81 tracks over on 66 gcell edges, none short of
                            tracks, in the rows beside the macro stack
Detailed route              0 violations
ECO round                   setup +0.363 to +0.636 ns, hold +0.085 to
                            +0.135 ns on sign-off's parasitics, 471 nets
                            routed again
==========================  ===============================================

Fill
----

The density rules are no longer applied in the partition's own run, but the
fill aims at what the top needs over its area. Sign-off's DRC still checks
the filler shapes. The first fill used Metal2 and Metal3 bars of 0.5 and
0.6 um, which the kit's filler width rule refuses::

    fail rule/M2Fil.a1: 14717 of 'Min. Metal2:filler width = 1.00'
    fail rule/M3Fil.a1: 26759 of 'Min. Metal3:filler width = 1.00'

The bars are now 1 um wide and 1 to 5 um long. The Activ filler squares of
two free areas could lie closer than the filler space (AFil.a1 and AFil.b,
11 markers), and each square now keeps that space to every square before it.
Densities of the final GDS, drawn shapes and fill together:

==========  ==========  =======
Layer       Aim         Final
==========  ==========  =======
Metal1      44 %        43.4 %
Metal2      44 %        40.6 %
Metal3      44 %        38.0 %
Metal4      44 %        44.8 %
Metal5      44 %        45.1 %
TopMetal1   31 %        30.8 %
Activ       44 %        37.4 %
GatPoly     19 %        23.9 %
==========  ==========  =======

Metal2 and Metal3 stay short because the gaps between their wires are
mostly narrower than a 1 um filler and two spaces of 0.42 um. Activ stays
short because the filler cells and decaps hold every gap in the rows: the
front-end filler may only lie outside cell outlines, which leaves the die's
spare rows and the macro halos (2,748 um2 of Activ filler, 0.24 % of the
die). The cells carry 33 % (filler) to 51 % (buffers) Activ over their own
area. With 400 pF of decap in place of 100 pF, Activ rose from 35.6 % (the
trial of record part-5) to 37.4 %.
