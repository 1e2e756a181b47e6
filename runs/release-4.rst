release-4: release 1.3 from a clean checkout
============================================

Release 1.3 was built from a clean clone of commit 8160bba with ``build/`` an empty plain folder, an empty HOME and four
threads, as ``make signoff PART_SIGNOFF_ARGS=--record TOP_SIGNOFF_ARGS=--record``, from 19:00 to 21:17 UTC on 2026-12-26
(137 minutes). The two ``--record`` arguments wrote the figures to runs/signoff.csv, which commit a2864ff carries. The clone
lay outside the project's folder, where sign-off finds no lock to compare, so lock reads N/A in these two runs; the
``--release`` runs below ran in a second clone beside the project, on the same build folder, and compared the lock.

=================  ========  ===================================================================================
step               time (s)  result
=================  ========  ===================================================================================
bench-extra        901       fail: the depth-7 bench's Verilator build stopped at its 900 s time-out (below)
power-bench        53        the queue bench, the queue proof and both BIST benches pass
part-layout        644       synthesis to GDS, ECO round, views
part-signoff       2,315     SIGNOFF PASS sccc_part: 28 passed; not applicable: lock, frozen, rebuilt, levels,
                             faults, record
top-layout         667       synthesis to the merged GDS, ECO round
top-signoff        3,417     SIGNOFF OPEN sccc_top (not signed off): 28 passed; open: drc (the density windows
                             over the notch and TopMetal2); not applicable: lock, frozen, rebuilt, faults, record
targets-part       3         tm2, spares, utilization, decap pass
targets-top        6         ir_total, tm2, spares, utilization, decap pass
gatesim            105       every chain shifts at its traced length, SRAMs idle in shift, reset four-state
                             clean; the damaged netlists fail as they must
flat-timing        33        met in every mode at both corners
views              13        merged GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode
clock-report       38        views and flat timing within 0.008 ns
gate-report        9         every gate's enable meets setup and hold at both corners in func and bist
=================  ========  ===================================================================================

The final DEFs of both levels equal those of the working pass of record power-2, which ran at eight threads, byte for byte,
as do the synthesized netlists.

Figures
-------

::

    sccc_part: setup_slack_ns=0.55141 hold_slack_ns=0.14317 power_mw=30.39 synth_cells=16888 cell_area_um2=4.4914e+05 die_area_um2=1.0935e+06
    sccc_top:  setup_slack_ns=0.12121 hold_slack_ns=0.13746 power_mw=180.21 synth_cells=23952 cell_area_um2=6.5574e+05 die_area_um2=9.5772e+06
    ir  partition  drop/VDD 0.1165 %, drop/VSS 0.11383 % (at most 0.35)
    ir  top        drop/VDD 0.58492 %, drop/VSS 0.83867 % at u_part0 (at most 1.25)
    PASS ir_total: VDD 0.875 %, VSS 1.191 % at 1.25 times the workload's power, at most 2.0 % per rail
    PASS spares part: 1.53 % of cell area in 62 clusters, farthest flip-flop 99.6 um
    PASS spares top: 2.56 % of cell area in 165 clusters, farthest flip-flop 80.2 um
    PASS utilization part: 53.83 % over the core (target 54 %)
    PASS utilization top: 49.57 % over its own area (target 50 %), every channel at most 40 um
    flat  func slow setup +0.108 ns, fast hold +0.138 ns
    part  gates: 440, worst enable setup +0.547 ns (slow), hold +0.253 ns (fast)
    top   gates: 683, worst enable setup +1.257 ns (slow), hold +0.260 ns (fast)

Both power goals are met (goals check passed at both levels): the partition draws 30.39 mW against 33.4, the top 180.21 mW
against 198. Coverage at the top is 98.37 % of lines and 97.58 % of branches, at the partition 99.71 % and 99.26 %; mutants
29 of 30 and 18 of 20 in control at the top (survivors 25, 93 and 109, each proved equivalent by ``make mutant-proof``),
27 of 30 and 17 of 20 at the partition (survivors 14, 15, 28, 90, 103 and 105, verification plan).

Release bars
------------

Both ran in a clone of commit a2864ff beside the project, whose configurations, limits, RTL and bench are those of 8160bba
and whose record file holds the figures that the release run wrote, on the release build::

    signoff run signoff/sccc_part.toml -j 8 --release --out build/signoff/sccc_part_release
    SIGNOFF PASS sccc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults     (840 s)

    signoff run signoff/sccc_top.toml -j 8 --release --out build/signoff/sccc_top_release
    SIGNOFF FAIL sccc_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults     (2,464 s)

The top fails on drc alone, on the pending density rows (the 12 windows per layer over the notch and TopMetal2), which the
release bars admit no more than any open item, as for releases 1.1 and 1.2. lock, levels (the partition's run passed) and
record pass.

A first partition run on the record file of 8160bba failed on record alone (29 passed), since that file still held release
1.2's figures.

The kit's extra DRC rules
-------------------------

The partition's sign-off runs the kit's extra rules itself (``[decks] extra_rules`` is on for the partition, 862 rules in
part-signoff), and they gave no marker. The top's ran once on the release GDS, drc alone, beside the release bars::

    signoff run signoff/sccc_top_extra.toml -j 2 --only drc --out build/signoff/top_extra
    FAIL  drc          3 of 10 items passed, 4636 s

Every failing item is a density rule of the main deck that the pending list holds for the top (the 12 windows per layer
over the notch and TopMetal2). The extra rules themselves gave no marker. The pending rows name the configuration sccc_top,
so this configuration's verdict reads FAIL on the same items.

What failed
-----------

``make bench-extra`` failed at its first script: the Verilator build of the depth-7 bench stopped at the 900 s time-out that
``tb/unit/run_depth7_bench.sh`` sets, with four other jobs beside it. Run again alone it stopped at the time-out once more
(15 minutes), and so did the build of the boundary value check (``tb/unit/run_boundary_check.sh``), which make had not reached.
In both builds one C++ file holds a coroutine of some 105,000 lines for the testbench's initial process, which the compiler
took over 15 minutes on at ``-Os``. Both scripts and the testbench belong to the locked bench of release 1.2, so they stay as
they are; a copy of each script in a scratch folder with a time-out of 3,600 s stood in. The depth-7 bench built in about 16 minutes and
both of its runs passed (workload and backpressure at depth 7); the boundary value check built in about 15 minutes and its five runs
passed (workload, early, backpressure, BIST and short, 826 to 35,243 boundary reads checked each). The target itself stays a
listed miss.
