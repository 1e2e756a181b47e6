release-1: make signoff from a clean checkout
=============================================

Release 1.0 was built from a clean clone of commit 9280449 with an empty build folder, an empty HOME and only PATH,
PDK_ROOT, FLOW_HOME and PYTHON_EXE set, by ``make signoff PART_SIGNOFF_ARGS=--record TOP_SIGNOFF_ARGS=--record`` at the
default of four threads. It ran from 19:59 to 21:45 UTC on 2026-12-25 (6,367 s). The two ``--record`` arguments wrote
the run's figures to runs/signoff.csv, which this commit carries, so the record check of each level reads N/A in this
run and is judged by the ``--release`` runs below.

=============  ========  ===========================================================================================
step           time (s)  result
=============  ========  ===========================================================================================
bench-extra    416       depth-7 runs and the boundary value check pass
part-layout    487       partition to GDS, sign-off's extraction, ECO round, views
part-signoff   1,805     SIGNOFF PASS sccc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
top-layout     687       top to the merged GDS, sign-off's extraction, ECO round (setup +0.258, hold +0.107 ns by the
                         flow)
top-signoff    2,760     SIGNOFF OPEN sccc_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt,
                         faults, record
targets-part   3         spares, utilization and TopMetal2 pass
targets-top    6         drop total, spares and TopMetal2 pass; utilization fails (52.17 %, pending)
gatesim        107       scan shift of every chain and the four-state reset run pass at both levels
flat-timing    39        setup +0.230 ns (slow), hold +0.098 ns (fast), every mode
handoff        14        merged GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode
clock-report   43        views and flat timing agree within 0.005 ns over 28 comparisons
=============  ========  ===========================================================================================

``make signoff`` ended with ``signoff failed: targets-top`` (exit 2), the top's utilization, which is pending.

Figures
-------

::

    sccc_part: setup_slack_ns=0.70436 hold_slack_ns=0.09968 power_mw=41.722 die_area_um2=1.1538e+06 cell_area_um2=4.7965e+05
    sccc_top:  setup_slack_ns=0.23014 hold_slack_ns=0.097466 power_mw=244.98 die_area_um2=9.6892e+06 cell_area_um2=6.4854e+05
    ir  partition  drop/VDD 0.24342 %, drop/VSS 0.1775 % (at most 0.35)
    ir  top        drop/VDD 1.0133 % at clkbuf_4_1_0__00775_ (485.04, 1092.93), drop/VSS 1.18 % at u_part3 (at most 1.25)
    PASS ir_total: VDD 1.336 %, VSS 1.697 % at 1.25 times the workload's power, at most 2.0 % per rail
    FAIL utilization top: 52.17 % over its own area (target 50 %)

The top's worst VDD point moved from the bank column (0.839 %, top_signoff-5) to the clock buffers of the hub block
with the wider bank lane. Hold at the top ends at a bank's B_DIN pin from its write queue (+0.097 ns); in top_signoff-5,
before the lane and fill changes, the same kind of path read +0.024 ns.

Pending rows at the top, each failing in this run's drc and nothing else failing:

===================  ====================================================================================
row                  figure in this run
===================  ====================================================================================
rule/M*.j            global Metal3 34.4 % against 35 % (Metal1, Metal2, Metal4 pass)
rule/M*Fil.h         12 windows on each of Metal1 to Metal5, all 61 to 100 % over the notch
rule/AFil.g*         global Activ 32.5 % against 35 %, 12 windows all 61 to 100 % over the notch
rule/TM2.c           global TopMetal2 0 % against 25 %, the chip grid's layer
utilization_top      52.17 % against 50 % (make targets-top)
===================  ====================================================================================

Sign-off's lock check passed at both levels. The kit's extra DRC rules were
not run (``extra_rules = false`` for a design of over 10,000 cells).

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran on each level in the same clone after ``make signoff``, one at a
time, each with its own output folder and with the figures recorded above.

The partition's release run took 1,229 s, and all 30 checks that apply pass, record included::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS sccc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's release run took 2,157 s. Every check passes but drc, which fails on the same density rules as in the run
above: the release bars admit no open item, so the pending rows count as failures::

    FAIL  drc          3 of 12 items passed, 2152 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL sccc_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

Release 1.0 is therefore the commit of this run with the partition signed off and the top open on the kit's density
rules over the notch, global Metal3 and Activ, and TopMetal2.
