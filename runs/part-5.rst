part-5: the partition on the revised floorplan, before the narrowing
======================================================================

The partition was laid out on the revised floorplan with the RTL as it stood
before the interface was narrowed (457 signal pins), through placement, the
clock tree and global routing. The die is 1063.5 um wide, so that one
partition and a 40 um channel span eleven pitches of the TopMetal1 straps.
Every signal pin is on the top edge, from the left end, in one order by port
prefix, and the three macros stay stacked along the bottom edge with their
pins facing rows.

Sizing
------

The floorplan sized the core at 54 %, but the utilization target read the
floorplan database at 55.71 %::

    partition: cells 409164 um2, macros 194159 um2, core 1063.50 x 1050.84 um
    part: cells 428264 um2, macros 194159 um2 over 1117253 um2: 55.71 % (target 54 %)

The sizing counted the netlist before the floorplan step changes it. That
step gives every tied pin a tie cell of its own (3,796 tie-high cells for the
reset pins of flip-flops without a reset) and removes the synthesis buffers
(1,014). Counting both as the floorplan does, the target read 53.96 % and
the die grew to 1063.5 x 1092.42 um.

Pins, diodes and spares
-----------------------

==========================  ===============================================
Item                        Value
==========================  ===============================================
Signal pins                 457 on the top edge, Metal2 and Metal4 in turn,
                            0.96 um apart, x from 4.80 to 442.56 um
Antenna diodes              218, one on each input port but the clock, in
                            the two rows under the pins, at most 5.52 um
                            from their pin
Spares                      65 clusters, 1.68 % of the cell area
Supply straps               TopMetal1, VSS at 25.08 um and VDD at 75.24 um
                            plus multiples of 100.32 um
==========================  ===============================================

Global routing
--------------

Global routing ended with 13 tracks of overflow on 12 gcell edges, none
short of tracks, all in the column of rows beside the right end of the macro
stack (x 770 to 930 um, y 165 to 370 um)::

    [INFO GRT-9038] Overflow: 13 tracks on 12 gcell edges, 0 edges short of tracks.

The macros block Metal1 to Metal4, so every upright net between the channel
of the two alpha macros and the rows above runs through that column. A
partial blockage of 50 % over a 40 um strip beside the stack cut the
overflow to 10 edges but took 0.24 ns of setup slack, and was dropped. The
detailed route of the layout without the strip ended with no violation.

==========================  ==============  ==============
Figure                      Without strip   With strip
==========================  ==============  ==============
Overflow (edges, tracks)    12, 13          10, 10
Setup slack, slow (ns)      +0.516          +0.276
Hold slack, fast (ns)       +0.102          +0.089
==========================  ==============  ==============

An abstract of this placement went to the top's trial build. Its TopMetal1
blockage covers the whole partition, since the partition now fills that
layer itself.
