part-signoff-4: the narrowed partition on the revised floorplan
================================================================

The layout of record part-6 (240 pins, 1063.52 x 1084.86 um, after its ECO
round) passes sign-off. The top's sign-off takes this run's report as the
proof of the partition's GDS, ``build/flow_part/stages/eco_final.gds``,
which is the file the top merges. The run was made with ``make
part-signoff PART_SIGNOFF_ARGS=--record`` after ``make part-layout``, both
at four threads, from committed files::

    PASS  ir           2 of 2 items passed, 1122 s
    PASS  drc          3 of 3 items passed, 1239 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS sccc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Runs
----

Three sign-off runs led there (sign-10 to sign-12 in the table of runs).

===  ==========================  =============================================
Run  Layout                      Failing items
===  ==========================  =============================================
10   1063.5 um wide, RTL in      structure (scan_out[0] driven twice, cfg_data
     change during the run       bits 6 and 7 unread, 11 stale names under
                                 [[allow]]), equiv (36 registers), drc
                                 (41,476 metal filler width markers, 11 Activ
                                 filler markers, 2 stale pending rows), bench,
                                 coverage, mutants, gatesim and rtl on RTL
                                 that changed while the run went on, record
11   1063.52 um wide, RTL as     structure: otr_raddr unread, dropped from
     committed                   [[allow]] with the old port names
12   as run 11, fill and         none
     abstract revised
===  ==========================  =============================================

In run 10 the tie-low net kept the name of the scan output port after the
scan stitch took the port from it. The netlist then drove ``scan_out[0]``
both from the tie and from the chain, and the 36 registers on that tie read
the port in the equivalence check. The stitch now renames such a net, and a
tie that also drives ports keeps only the ports. The filler fixes are in
record part-6.

Run 12 also carries two changes that the top asked for. The TopMetal1 fill
keeps 5 um from the outline, clear of the top's ring and strap ends, and the
abstract leaves a window 3 um wider than each strap pin over the die's
height, since the top's router had found a short on every strap pin against
an obstruction over the whole outline.

Figures
-------

==============================  ===============================================
Figure                          Value
==============================  ===============================================
Die                             1063.52 x 1084.86 um, 1,153,770 um2 (goal
                                1,170,000 um2)
Starting utilization            54.00 % (make targets-part)
Utilization after layout        58.9 % (cells 480,916 um2, macros 194,159 um2)
Placed cells                    28,003 (23,102 after synthesis, 4,128
                                registers)
Setup slack                     +0.390 ns (slow, func and bist)
Hold slack                      +0.106 ns (fast, func and bist)
Drop                            VDD 0.310 % (3.72 mV), VSS 0.235 %
                                (2.82 mV), limit 0.35 %
DRC, LVS                        0 markers, 11 of 11 items
Router violations, antenna      0, 0
Clock latency, skew, slew       1.380 ns (slow), 85 ps, 61 ps
Power (workload)                41.5 mW, 9.0 mW of it in the macros
Spares                          1.57 % of the cell area, farthest flip-flop
                                101.7 um from its cluster
Coverage, lines / branches      99.7 % / 99.2 %
Mutants, all / control          93.3 % / 90.0 %
==============================  ===============================================

The drop peaks on VDD at the left edge halfway up (x 19 um), where the rails
left of the first VDD strap (x 75.24 um) are fed from one side only. It
leaves 0.04 % of the limit.

==============================  ==================  ==================
Figure                          part-signoff-3      part-signoff-4
                                (old floorplan)     (revised, narrowed)
==============================  ==================  ==================
Signal pins                     457                 240
Die (um2)                       1,126,800           1,153,770
Setup slack, slow (ns)          +0.596              +0.390
Hold slack, fast (ns)           +0.121              +0.106
Drop (% of 1.2 V)               0.238               0.310
Power, workload (mW)            39.4                41.5
==============================  ==================  ==================

Not checked here: the stricter antenna deck on the nets that cross the
partition's edge (every input port has its diode inside the partition), and
the density rules, which only the top's merged GDS is judged by.
