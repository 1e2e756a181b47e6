release-5: release 1.4 from a clean checkout
============================================

Release 1.4 was built from a clean clone of commit 65dbcb4 beside the project, with ``build/`` an empty plain folder, an
empty HOME and four threads, as ``make signoff PART_SIGNOFF_ARGS=--record TOP_SIGNOFF_ARGS=--record``, from 07:24 to 09:27
UTC on 2026-12-27 (122 minutes). The two ``--record`` arguments wrote the figures to runs/signoff.csv, which commit 25b6c23
carries with the checklist, the generated tables of the integration notes and the pictures of this build. The clone lay
beside the project, so lock compared the specification's files and passed at both levels.

=================  ========  ===================================================================================
step               time (s)  result
=================  ========  ===================================================================================
bench-extra        245       the depth-7 bench (workload, backpressure, part_bist, input_hold) and the boundary
                             value check (five runs) pass, both built at -O0
power-bench        46        the queue bench, the queue proof and both BIST benches pass
mutant-proof-part  308       the partition's six survivors part-14, -15, -28, -90, -103, -105 proved equivalent
part-layout        533       synthesis to GDS, ECO round, views
part-signoff       1,991     SIGNOFF PASS sccc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults,
                             record
top-layout         576       synthesis to the merged GDS, ECO round
top-signoff        3,348     SIGNOFF OPEN sccc_top (not signed off): 29 passed; open: drc (the density windows
                             over the notch and TopMetal2); not applicable: frozen, rebuilt, faults, record
targets-part       3         tm2, spares, utilization, decap pass
targets-top        6         ir_total, tm2, spares, utilization, decap pass
gatesim            80        every chain shifts at its traced length, SRAMs idle in shift, reset four-state
                             clean; the damaged netlists fail as they must
flat-timing        27        met in every mode at both corners
views              125       merged GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode at each
                             corner, every budget equal to sign-off's (9 files, 244 budgets each)
clock-report       33        views and flat timing within 0.001 ns
gate-report        8         every gate's enable meets setup and hold at both corners in func and bist
=================  ========  ===================================================================================

The final DEFs of both levels equal, byte for byte, those of the working build of the same RTL and flow files, in which the
partition's power and drop, the top's slack and the hand-off SDC were first measured.

Figures
-------

::

    sccc_part: setup_slack_ns=0.66041 hold_slack_ns=0.142242 power_mw=33.036 synth_cells=16884 cell_area_um2=4.4721e+05 die_area_um2=1.0935e+06
    sccc_top:  setup_slack_ns=0.290536 hold_slack_ns=0.135857 power_mw=197.019 synth_cells=24038 cell_area_um2=6.5894e+05 die_area_um2=9.5912e+06
    power window: 61401 to 190961 ns of the run's 283421 (activity counted over three frame periods)
    ir  partition  drop/VDD 0.12825 %, drop/VSS 0.13767 % (at most 0.35)
    ir  top        drop/VDD 0.66792 %, drop/VSS 0.921 % at u_part0 (at most 1.25)
    PASS ir_total: VDD 0.961 %, VSS 1.323 % at 1.25 times the workload's power, at most 2.0 % per rail
    PASS spares part: 1.61 % of cell area in 63 clusters without 189 ties (1.92 % with them), farthest flip-flop 88.1 um
    PASS spares top: 2.17 % of cell area in 164 clusters without 328 ties (2.53 % with them), farthest flip-flop 81.1 um
    PASS utilization part: 53.83 % over the core (target 54 %)
    PASS utilization top: 49.54 % over its own area (target 50 %), every channel at most 40 um
    flat  func slow setup +0.285 ns, fast hold +0.126 ns
    part  gates: 440, worst enable setup +0.976 ns (slow), hold +0.240 ns (fast)
    top   gates: 683, worst enable setup +1.118 ns (slow), hold +0.243 ns (fast)

Both power goals are met (goals check passed at both levels), over whole frames of continuous decoding: the partition draws
33.04 mW against 33.4, the top 197.02 mW against 198. The window leaves out the reset, the bank clearing, the first frame's
load and the status reads after the last word, which release-4's average over the whole run held; release 1.4's power over
the whole run was not measured. The drop at 1.25 times the power of the window stays within 2 % per rail. The top's taps moved with its die, one row taller than release
1.3's (2,589.30 um).

Coverage at the top is 98.68 % of lines and 97.70 % of branches, at the partition 99.70 % and 99.27 %; mutants 29 of 30 and
18 of 20 in control at the top (survivors 25, 93 and 109, each proved equivalent by ``make mutant-proof``), 26 of 30 and 17
of 20 at the partition (survivors 3, caught by the partition BIST bench, and 14, 15, 28, 90, 103 and 105, proved; record
faults-1 and the verification plan).

The top's sign-off fails drc only on the pending rows: the 12 density windows per layer over the notch, which now begin at
y 1,789.30 um, with coverage within a few tenths of release-4's, and TopMetal2. The kit's extra rules ran in the partition's
sign-off, with no marker. They were not run on the top for this release.

Release bars
------------

Both ran in the release clone after make signoff, on its build and on the record file that the release run wrote::

    signoff run signoff/sccc_part.toml -j 8 --release --out build/signoff/sccc_part_release
    SIGNOFF PASS sccc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults     (834 s)

    signoff run signoff/sccc_top.toml -j 8 --release --out build/signoff/sccc_top_release
    SIGNOFF FAIL sccc_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults     (2,384 s)

The top fails on drc alone, on the pending density rows (the 12 windows per layer over the notch and TopMetal2), which the
release bars admit no more than any open item, as for releases 1.1 to 1.3. lock, levels (the partition's run passed),
goals and record pass. The release bars leave the kit's extra rules out at both levels, as a release of over 10,000 cells.

What failed
-----------

A first release run of commit d57f9de was stopped after 35 minutes in ``make bench-extra``: the Verilator build of the
depth-7 bench, compiling the testbench's initial process with the new checks at -Os, had not finished. A second, of commit
41a05a5 with both scripts at -O0, was stopped after 5 minutes, because the top's drop taps still lay 3.78 um below the
ring's centre line of the taller die (commit 65dbcb4 moves them). Nothing else failed.
