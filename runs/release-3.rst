release-3: ECO 1 from a clean clone, release 1.2
=================================================

Release 1.2 was made from a clean clone of commit 22197d6. Its build folder held release 1.1's layouts from the clean
run release-2 (commit 9d52fba, whose flow files are the same), and the ECO's steps of ``make signoff`` ran on them in
order, each as ``make STEP PART_SIGNOFF_ARGS=--record TOP_SIGNOFF_ARGS=--record`` at four threads, from 09:00 to 10:19
UTC on 2026-12-26 (4,728 s). The two ``--record`` arguments wrote the ECO configurations' figures to runs/signoff.csv,
which the commit after it carries, so the record check of each level reads N/A in this run. Release 1.1's steps were
not run again.

==================  ========  ==========================================================================================
step                time (s)  result
==================  ========  ==========================================================================================
eco-synth           9         patched copy, its limits equal to the checkout's; both levels synthesized
eco1-part           274       2 spares reconnected, 0 routing violations, fill, GDS, views
eco1-part-signoff   1,639     SIGNOFF PASS sccc_part-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults,
                              record
eco1-top            138       3 spares and 5 inverters reconnected, 0 routing violations, fill, GDS, merge
eco1-top-signoff    2,509     SIGNOFF OPEN sccc_top-eco1 (not signed off): 29 passed; open: drc; not applicable: lock,
                              rebuilt, faults, record
eco1-checks         150       scan shift and four-state reset at both levels, flat timing, clock report, targets pass
views               9         merged GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode
==================  ========  ==========================================================================================

Both ECO databases and the partition's resynthesised netlist equal those of the working runs of record eco1-1, file for
file (DEF and Verilog compared byte for byte). The LEF abstracts of both levels equal release-2's. The mutant proofs (``make mutant-proof``) were run on the patched copy of
the working build, not in this run, and prove mutants 109, 93 and 24 equivalent there as on release 1.1's RTL.

Figures
-------

::

    sccc_part-eco1: setup_slack_ns=0.70734 hold_slack_ns=0.13149 power_mw=41.749 wire_length_um=1.7583e+06 nets_rerouted=235
    sccc_top-eco1:  setup_slack_ns=0.22257 hold_slack_ns=0.13655 power_mw=247.41 wire_length_um=2.9853e+06 nets_rerouted=35
    ir  partition  drop/VDD 0.24375 %, drop/VSS 0.18242 % (at most 0.35)
    ir  top        drop/VDD 0.82608 %, drop/VSS 1.1793 % at u_part0 (at most 1.25)
    PASS ir_total: VDD 1.332 %, VSS 1.702 % at 1.25 times the workload's power, at most 2.0 % per rail
    PASS spares part: 1.56 % of cell area in 63 clusters, farthest flip-flop 89.1 um, 2 used by the ECO left out
    PASS spares top: 2.86 % of cell area in 183 clusters, farthest flip-flop 73.8 um, 3 used by the ECO left out
    flat func slow setup 0.210 ns, func fast hold 0.131 ns; views and flat clocks agree within 0.007 ns

=================  ==================  ==================
figure             release-2 (1.1)     release-3 (1.2)
=================  ==================  ==================
partition setup    +0.708 ns           +0.707 ns
partition hold     +0.131 ns           +0.131 ns
partition power    41.75 mW            41.75 mW
top setup          +0.223 ns           +0.223 ns
top hold           +0.137 ns           +0.137 ns
top power          247.39 mW           247.41 mW
flat setup, hold   +0.210, +0.131 ns   +0.210, +0.131 ns
spares left        1.57 %, 2.87 %      1.56 %, 2.86 %
=================  ==================  ==================

The frozen check of each level passed on all nine items (base_layers, pins, pin_order, outline, clock_tree, and TopVia1,
TopMetal1, TopVia2 and TopMetal2 unchanged) with no cell added, removed, resized or moved. Equivalence proved every
output, register, clock, reset and macro input of both ECO'd layouts equal to the resynthesised patched RTL (4,128
registers in the partition, 6,018 at the top). The top's drc failed only on release 1.1's pending rows, listed for this
configuration as ``sccc_top-eco1`` rows: the 12 windows of AFil.g2 and of M1Fil.h to M5Fil.h over the notch and global
TopMetal2 (TM2.c). Lock reads N/A, because sign-off runs in the patched copy, which has no lock beside it.

Release runs
------------

``signoff run --release`` ran on each ECO configuration in the same copy after the run above, one after the other,
from 10:20 UTC, comparing the figures with the record that the run above wrote.

==============  ========  ===========================================================================================
configuration   time (s)  result
==============  ========  ===========================================================================================
sccc_part-eco1  1,213     SIGNOFF PASS: 30 passed, the record check among them; not applicable: lock, rebuilt,
                          levels, faults
sccc_top-eco1   2,143     SIGNOFF FAIL (not signed off): 30 passed, record and levels among them; failed: drc, on the
                          pending rows alone (AFil.g2, M1Fil.h to M5Fil.h over the notch, TM2.c); not applicable: lock,
                          rebuilt, faults
==============  ========  ===========================================================================================

The release bars admit no open item, so the top's pending density rows fail it, as they failed release 1.1's release run
(record release-2). The checklist and the generated tables of the integration notes were then written from the release
runs by ``make checklist-eco1``: 87 rows met, 3 missed (GatPoly fill at each level and the top's density windows, as in
release 1.1), and 2 not run (the lock check of each level, which compared nothing in the patched copy). The checklist
script first read no die-area goal for the ECO configurations, since it looked for the locked limits under the
configuration's name; it now takes the design's.

Release 1.1 from the same checkout
----------------------------------

To show that the checkout still builds release 1.1, ``make part-layout`` and ``make top-layout`` ran on a clean clone of
commit b19efd2 with an empty build folder (583 s and 685 s, beside other work). The final DEFs of both levels
(``eco_final.def``, after release 1.1's ECO round) and the partition's LEF abstract equal release-2's byte for byte. Sign-off
of these layouts was not run again.
