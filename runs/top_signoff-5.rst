top_signoff-5: the top on 12 um straps with six taps a rail
===========================================================

The top was built again from commit 2dd2a2b on the partition of part-signoff-5, with its own TopMetal1 straps as wide as
the partitions' strap pins (12 um) and decap in four fifths of the free rows, and signed off whole with the six taps per
rail of set E (record top_ir-3). The run was the top's part of a whole ``make signoff`` in a clean clone outside the
project's parent folder (lock N/A). The drop now meets the top's share, and the drop total passes::

    PASS  ir_total: VDD 1.334 %, VSS 1.696 % at 1.25 times the workload's power, at most 2.0 % per rail

    FAIL  ir           2 of 3 items passed, 1368 s
            fail pending/drop/*: nothing fails under the pending row sccc_top:ir:drop/*: remove the row
    FAIL  drc          3 of 18 items passed, 2031 s
            fail rule/M5.b: 2 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' at (592.66, 417.62) in sccc_top, (587.76, 597.62) in sccc_top
            fail rule/TV1.a: 13 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 µm' at (590.27, 598.66) in sccc_top, ...
            fail rule/TV1.b: 86 of '5.21. TV1.b : Min. TopVia1 space: 0.42 µm' at (593.21, 598.66) in sccc_top, ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail sccc_part: build/signoff/sccc_part/report.json says FAIL
    SIGNOFF FAIL sccc_top (not signed off): 26 passed; failed: ir, drc, levels, record; not applicable: lock, frozen, rebuilt, faults

levels failed because the partition's record check did (part-signoff-5), and record because setup slack had moved from
+0.134 to +0.433 ns.

Causes
------

The via markers lay in one column, x 587 to 598 um, at the rows of the bank grid's Metal5 straps. The 12 um VSS strap
there ran from 586.92 to 598.92 um, and the right bank column starts at 598.85 um, so the strap reached 0.07 um into the
bank. The bank grid's TopVia1 arrays and the top's Metal3 and Metal5 stacks then met on the same strap, offset by
0.16 um, as at a lane of 120 um before. The lane between the bank columns is now 132 um, which leaves that strap 1.93 um
clear of the bank and the strap beside the column's outer edge wholly over it.

Sign-off's density report showed a thirteenth Metal3 window under 25 % (lower left corner (1600, 1815.76), 24.8 %, 21 %
over the notch), and a strip 68 um wide along the die's edges with no Metal1 to Metal4 at all: the flow's fill covers the
core only, which left the ring's margin, about a tenth of the die, empty. The top's fill hook now draws the fill over the
whole die, 1 um inside its edge, before taking it out of the notch.

The three Activ windows over u_part3 and the strip that top_signoff-4 listed pass with the partition's decap.

Check of the fix
----------------

``signoff run signoff/sccc_top.toml --only drc`` (own output folder, 1,801 s) on the layout of commit 449fc19::

    OPEN  drc          3 of 12 items passed, 1801 s

==========================================  =====================  ==========================  ==========================
item                                        top_signoff-4          top_signoff-5               drc alone, 449fc19
==========================================  =====================  ==========================  ==========================
drop VDD / VSS, six taps (limit 1.25 %)     1.322 / 1.277 % (ir-3) 0.839 / 1.179 %             not run
setup, slow / hold, fast                    +0.134 / +0.095 ns     +0.433 / +0.024 ns          not run
power                                       242.8 mW               243.9 mW                    not run
TopVia1 and Metal5 markers                  0                      101                         0
global Metal1 / 2 / 3 / 4 (at least 35 %)   31.9 / 30.5 / 29.4 /   31.4 / 30.5 / 29.0 / 33.7 % pass / pass / 34.4 % /
                                            33.6 %                                             pass
global Activ (at least 35 %)                31.2 %                 32.5 %                      32.5 %
Activ windows under 25 %                    15                     12 (over the notch)         12 (over the notch)
Metal windows under 25 % per layer          12                     12, 13 on Metal3            12 (over the notch)
==========================================  =====================  ==========================  ==========================

The hold figure of top_signoff-5 (+0.024 ns) ends at a bank's B_DIN pin, from the bank's own write queue. It is met, but
with less margin than the flow's ECO round reported (+0.093 ns). The release run (record release-1) holds the figures of
the fixed layout.
