release-2: make signoff from a clean checkout, release 1.1
=========================================================

Release 1.1 was built from a clean clone of commit 9d52fba with an empty build folder, by ``make signoff
PART_SIGNOFF_ARGS=--record TOP_SIGNOFF_ARGS=--record`` at the default of four threads, beside other work. It ran from 03:58
to 06:04 UTC on 2026-12-26 (7,581 s). The two ``--record`` arguments wrote the run's figures to runs/signoff.csv, which the
commit after it carries, so the record check of each level reads N/A in this run.

A first run of the same kind from commit c14cba8 was stopped after the top's layout: its pending list still held the rows
of global Metal3 density and of the top's utilization, which no longer failed, and sign-off fails a row under which nothing
fails. Its partition passed (SIGNOFF PASS, 1,893 s), and its layouts equal this run's, DEF for DEF, since only the pending
list changed between the commits.

=============  ========  ===========================================================================================
step           time (s)  result
=============  ========  ===========================================================================================
bench-extra    1,462     depth-7 runs and the boundary value check pass
part-layout    628       partition to GDS, sign-off's extraction, ECO round, views
part-signoff   1,884     SIGNOFF PASS sccc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
top-layout     636       top to the merged GDS, sign-off's extraction, ECO round
top-signoff    2,776     SIGNOFF OPEN sccc_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt,
                         faults, record
targets-part   3         TopMetal2, spares, utilization and decap pass
targets-top    5         drop total, TopMetal2, spares, utilization and decap pass
gatesim        96        scan shift of every chain and the four-state reset run pass at both levels
flat-timing    38        setup +0.210 ns (slow), hold +0.131 ns (fast), every mode
handoff        13        merged GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode
clock-report   39        views and flat timing agree within 0.007 ns
=============  ========  ===========================================================================================

``make signoff`` ended with ``signoff steps passed`` (exit 0).

Figures
-------

::

    sccc_part: setup_slack_ns=0.70778 hold_slack_ns=0.13147 power_mw=41.746 die_area_um2=1.1538e+06 cell_area_um2=4.8130e+05
    sccc_top:  setup_slack_ns=0.22257 hold_slack_ns=0.13655 power_mw=247.39 die_area_um2=9.8432e+06 cell_area_um2=6.4828e+05
    ir  partition  drop/VDD 0.24375 % at load_slew4886, drop/VSS 0.18242 % (at most 0.35)
    ir  top        drop/VDD 0.82608 % at a bank 0 write queue register (492.91, 994.63), drop/VSS 1.1793 % at u_part0 (at most 1.25)
    PASS ir_total: VDD 1.332 %, VSS 1.702 % at 1.25 times the workload's power, at most 2.0 % per rail
    PASS utilization top: 50.16 % over its own area (target 50 %), every channel at most 40 um
    PASS decap part: 93.18 % of free row area in decap, widest plain-filler run 1.44 um against the narrowest decap 1.92 um, no miss
    PASS decap top: 95.91 % of free row area in decap, widest plain-filler run 1.44 um against the narrowest decap 1.92 um, no miss
    PASS spares top: 2.87 % of cell area in 183 clusters, farthest flip-flop 73.1 um

Pending rows at the top, each failing in this run's drc and nothing else failing:

===================  ====================================================================================
row                  figure in this run
===================  ====================================================================================
rule/AFil.g2         12 windows under 25 % Activ, 59 to 100 % over the notch (0 to 17.8 % coverage)
rule/M*Fil.h         the same 12 windows on each of Metal1 to Metal5 (0 to 22.4 %)
rule/TM2.c           global TopMetal2 0 % against 25 %, the chip grid's layer
===================  ====================================================================================

Global Activ and Metal1 to Metal5 density pass over the rectangle. A KLayout measurement of the merged GDS over the
rectangle (drawn, filler and mask datatypes merged), not sign-off's, reads Activ 35.03 % and Metal3 36.21 %. The kit's
extra rules ran on this layout in their own configurations (record extra_rules-1). Sign-off's lock check passed at both
levels. The checklist (89 rows met, 3 missed: no GatPoly fill shapes at either level, and the top's density windows) and
the generated tables of the integration notes were written from this run.

Against release-1
-----------------

========================================  ====================  ====================
figure                                    release-1             release-2
========================================  ====================  ====================
top die area                              9.689 mm2             9.843 mm2
top own-area utilization (targets)        52.17 %               50.16 %
decap in the free rows, partition         80.6 %                93.2 %
decap in the free rows, top               four fifths           95.9 %
global Metal3, Activ over the rectangle   34.4 %, 32.5 %        pass, pass
top density rows open                     5                     3
partition setup, hold                     +0.704, +0.100 ns     +0.708, +0.131 ns
top setup, hold                           +0.230, +0.097 ns     +0.223, +0.137 ns
flat setup, hold                          +0.230, +0.098 ns     +0.210, +0.131 ns
top drop VDD, VSS                         1.013, 1.180 %        0.826, 1.179 %
drop total VDD, VSS                       1.336, 1.697 %        1.332, 1.702 %
top power                                 245.0 mW              247.4 mW
global route edges over the reserve       11                    9
the kit's extra rules                     not run               run, no marker
========================================  ====================  ====================

The release runs
----------------

``signoff run signoff/NAME.toml --release`` on each level of this layout, each in a folder of its own, one after the
other::

    SIGNOFF PASS sccc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

    SIGNOFF FAIL sccc_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

Both record checks passed against the figures that release-2 wrote (15 and 16 items). The top's drc fails on the same items
as in the release run, the density windows over the notch and TopMetal2, since the release bars admit no open item; every
other check of the top passes (2,959 s for drc).
