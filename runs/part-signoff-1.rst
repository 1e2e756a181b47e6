part-signoff-1: the routed partition and its first sign-off
============================================================

The partition flow now runs from the placed partition through the clock
tree, global and detailed routing, fill and the merged GDS, and an ECO round
on the routed database repairs against the parasitics that sign-off
extracted. The last layout passes sign-off (run 6 below, ``SIGNOFF PASS``),
and its figures are recorded in the figures table.

Flow
----

====================  ========================================================
Stage                 Result on the last layout
====================  ========================================================
Clock tree            leaves of 8 sinks at most, skew bound 0.2 ns; 610
                      buffers, 7 to 8 cells deep, latency 1.20 to 1.35 ns at
                      the slow corner on estimated wires
Repair after the      constraints read again with the tree built, so the port
tree                  budgets count from the mean clock arrival
Global route          Metal2 to Metal5; 5 gcell edges over their adjusted
                      capacity by 6 tracks in all, every one with free tracks
Decap                 2,921 cells, 100 pF, placed before detailed routing
Antennas              10 diodes after global routing; 77 nets bridged by the
                      router after detailed routing, 5 more in the ECO round
Detailed route        0 violations, 0 antenna violations
Fill                  fill cells after routing, metal fill on Metal1 to
                      TopMetal2
ECO round             50 hold endpoints under the 0.1 ns margin at the fast
                      corner, 605 hold buffers, 1,139 nets routed again
Views                 abstract LEF, Liberty at slow, typ and fast, one corner
                      a session, from constraints without driving cells
====================  ========================================================

The ECO round reads sign-off's SPEF of the slow and the fast corner, repairs
slew, capacitance, setup and hold with only new and resized cells free to
move, destroys the wires of every net whose pins changed or moved, routes
those again and refills the rows.

Sign-off figures
----------------

Runs 5 and 6, the ECO layout of the RTL as committed, slack in ns:

======  =====================  ==========  ==========
Mode    Corner                 Setup WNS   Hold WNS
======  =====================  ==========  ==========
func    slow (1.08 V, 125 C)   +0.693      +0.248
func    typ (1.20 V, 25 C)     +2.000      +0.187
func    fast (1.32 V, -40 C)   +2.583      +0.131
bist    slow, typ, fast        as func     as func
shift   slow                   +21.807     +0.248
shift   typ                    +22.834     +0.187
shift   fast                   +23.416     +0.131
======  =====================  ==========  ==========

TNS is zero in every mode and corner.

=============================  =====================================
Figure                         Value
=============================  =====================================
Die                            1053.36 x 1069.74 um
Utilization                    58.2 % (cells 456,748 um2, macros
                               194,159 um2)
Placed cells                   26,844
Wire length, vias              1,477,508 um, 202,365
Clock latency, skew, slew      1.31 ns, 79 ps, 57 ps (typical)
Port skew                      37 ps
Power (workload)               39.5 mW, 9.2 mW of it in the macros
IR drop                        VDD 0.250 % (3.00 mV), VSS 0.213 %
                               (2.55 mV), limit 0.6 %
DRC, LVS, antenna, routing     0 markers, clean, 0, 0
=============================  =====================================

The drop is computed with the supplies fed at the ends of the TopMetal1
straps only, where the top joins them: one point on each strap's centre
line, 2 um in from either end, 20 points for VDD and 22 for VSS (runs 1
to 5 had the upper points 9 um further in, which read 0.246 % on VDD). Sign-off
takes such points as ideal sources (``[power] sources``); without them it
would feed each net over its whole block pins.

Failing items and fixes
-----------------------

Six runs (sign-1 to sign-6 in the table of runs) were made on four
layouts. Runs 1 to 3, 5 and 6 were whole runs;
run 4 ran parasitics, slack, electrical and clocks only, to get the
parasitics for the ECO round. The RTL of the partition was being changed
while runs 1 to 3 went on, so their ``rtl``, ``bench``, ``coverage``,
``mutants`` and ``gatesim`` results concern RTL that the netlist was not
made from, or RTL that failed its own bench; run 5 was made on the committed
RTL, with no change during the run.

===  ====================  ===================================================
Run  Layout                Failing items
===  ====================  ===================================================
1    first routed GDS      drc: M1.j to M5.j (density 29.7, 19.8, 23.2, 25.4,
                           30.8 % against 35 %), M2Fil.h and M3Fil.h (3
                           windows of 800 um each), M4Fil.h (2); electrical
                           port_buffers (scan_in[1:0], scan_out[1:0]); equiv
                           (scan not declared); structure unread_input (44
                           inputs); rtl, bench, coverage, mutants, gatesim
                           (RTL changed, BIST test); record
--   trial, drc and        electrical: capacitance at
     electrical only       ``u_inner_alpha_mem.u_macro/A_DOUT[37]``, 65.78 fF
                           against 64 fF, slow corner, every mode
2    margins in repair     slack: hold at fast -0.0001 ns, 1 of 8,192
                           endpoints (``u_llr_mem.u_macro/A_DIN[19]``);
                           bench, coverage, mutants (RTL in change); record
3    ECO of run 2          rtl (RTL committed after synthesis); record
4    RTL as committed      slack: hold at fast -0.00005 ns, 1 endpoint
                           (``u_inner_alpha_mem.u_macro/A_DIN[27]``)
5    ECO of run 4          record
6    as run 5              none; supply points moved to the strap ends of
                           this die, figures recorded
===  ====================  ===================================================

The stock fill rules of the platform place only 2 x 5 um shapes 1 um from
any wire, and in the routed core few such holes are left. The partition's
own rules place squares of 5, 3, 2 and 1 um, 0.5 um from wires and from each
other (the rules ask for 0.42 um), which took every layer over 35 %.

The scan ports were left without buffers because the flow buffers its ports
before the scan chains are stitched. The stitch now puts a buffer beside each
scan port.

Sign-off times the slow corner with the extraction's capacitance times 1.12,
which the flow's nominal extraction does not see. Repairs now keep 15 % of
capacitance and slew limits in hand.

After detailed routing the flow's repair on extracted wires found hold
slack of 0.02 to 0.08 ns against its 0.1 ns margin and undid its round as
no gain; sign-off's fast corner, with the capacitance times 0.88, then read a
miss well under a picosecond on one SRAM data input. The ECO round on the
sign-off parasitics mended it.

Two items were configuration. Scan is declared as inserted at layout, with
``scan_en`` held at 0 for the comparison, and the 44 unread inputs are listed
with their reason: ``cfg_wdata[31:1]`` (a write uses bit 0 alone),
``otr_raddr`` (a response is placed by its tag) and ``nii_in_window[1:0]``
(the partition's own number). These entries stand in a trial configuration
and still have to be taken into the partition's sign-off configuration.

=======================  ===========================  ===========================
Check                    Run 1                        Run 6
=======================  ===========================  ===========================
drc                      3 of 11 items passed,        3 of 3 items passed
                         13 density markers
electrical               27 of 28 items passed        28 of 28 items passed
slack                    63 of 63 items passed        63 of 63 items passed
                         (hold +0.079 ns at fast)     (hold +0.131 ns at fast)
equiv                    4 of 6 items passed          6 of 6 items passed
structure                5 of 6 items passed          7 of 7 items passed
ir                       0.243 % (VDD)                0.250 % (VDD)
verdict                  FAIL, 9 checks               PASS
=======================  ===========================  ===========================

Run 6 closes with::

  PASS  slack        63 of 63 items passed, 1061 s
  PASS  ir           2 of 2 items passed, 1126 s
  PASS  drc          3 of 3 items passed, 1173 s
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  figures: ... setup_slack_ns=0.69295 hold_slack_ns=0.1308 ...
  SIGNOFF PASS sccc_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Open points
-----------

The clock tree is built without a buffer distance. The tree builder takes
none below 151 um, and with it the tree was 17 to 23 cells deep, against 5
to 8 cells without.

Not run: the stricter antenna deck for the nets across the partition's edge,
the top's timing with these views, and an equivalence check of the routed
netlist against the RTL outside sign-off's own.
