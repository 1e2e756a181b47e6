# Sandbar-SCCC

Sandbar-SCCC is the shuffled-schedule decoder of a serially concatenated convolutional code (frames of 2,048
information bits, a 4-state rate-1/2 outer code, a pair-wise interleaver and a 4-state rate-1 inner code) for IHP SG13G2
at 120 MHz. Four hardened SISO partitions (`sccc_part`, each with three SRAMs) run an inner and an outer max-log SISO
at one trellis step per cycle in lockstep. The top (`sccc_top`) holds the extrinsic memory in eight two-port banks, the
interleaver, the crossbar with its collision queues, the read-after-write tracker, frame control with early stop, the
AXI4-Stream LLR input and decision output, the control ring and memory BIST. The design is described in
[doc/spec.rst](doc/spec.rst), its ports and registers in [doc/interface.rst](doc/interface.rst), and what chip
integration needs in [doc/integration.rst](doc/integration.rst) and [doc/checklist.rst](doc/checklist.rst).

![routed top level](doc/images/top_routed.png)

The picture is the routed top level of release 1.1, whose wiring ECO 1 changes in 35 nets: an L of 3,704.16 by 2,657.34 um whose notch (upper right) stays empty for the
demodulator, u_part0 and u_part1 mirrored along the top edge of the vertical leg, u_part2 and u_part3 along the bottom
edge of the horizontal leg with 40 um channels between them, the hub block with the eight banks in back-to-back pairs in
the outer corner, the band between the rows and the strip under the notch (red and yellow are the hub's signal wiring),
and the ring with the top's TopMetal1 straps.

**Release 1.3 in progress; release 1.2 is the last release, not signed off at the top.** Release 1.3 lowers the power
of continuous decoding by a fifth at both levels (the specification's goals of 33.4 mW for the partition and 198 mW for
the top, sign-off's power figure on release 1.2's workload), with function, registers, ports, clocks, modes and every
other target as release 1.2 has them. It is a new base-layer revision, so ECO 1's change (after a core reset CTRL reads
early_en 1, min_iter 2 and threshold 24, ID 32'h5CCC_0002, partition version 16'h0002; interface description, section
Registers) is now in the RTL, the model and the cases, and software reads the same registers as on release 1.2. The
testbench is release 1.2's, locked while power is recovered; the partition's register bench runs from the partition's
own sign-off configuration. At this commit the RTL is release 1.2's function with no power change yet; the layouts and
figures below are still those of releases 1.1 and 1.2.

Release 1.2 was ECO 1 of release 1.1, made in the metal and via layers alone (spare cells and existing inverters
reconnected on release 1.1's routed, filled databases; sign-off's frozen check held the base layers, pins, outline, clock
tree and TopVia1 to TopMetal2). It rebuilds from its own commit, c1a1244: clone it, make `build/` a link to an empty
folder elsewhere (its ECO steps copy the project without a linked build folder only; record clean_checkout-1), and run
`make signoff`. Its sign-off compares the lock of its own time, which has no power goals. Record release-3 holds its
sign-off: the partition's ECO SIGNOFF PASS, the top's SIGNOFF OPEN on release 1.1's pending density rows alone. Figures
marked release-3 come from that record, the others from release-2 on commit 9d52fba (release 1.1); the records are in
[runs/](runs/README.rst). The method of a metal-only change stays in [eco/](eco/README.rst) for a later ECO.

What changed from release 1.1 to 1.2:

| figure | release 1.1 (release-2, 9d52fba) | release 1.2 (release-3, 22197d6) |
|---|---|---|
| ID, CTRL after reset, partition register 4 | 32'h5CCC_0001, 32'h0000_0018, 32'h0001_000p | 32'h5CCC_0002, 32'h0001_1828, 32'h0002_000p |
| cells reconnected | | partition 2 spare mux2; top 1 spare nand2, 2 spare mux2 and 5 inverters moved between D and Q |
| nets rerouted (sign-off's frozen figure) | | partition 235, top 35 |
| layers changed | | Metal1 to Metal5, Via1 to Via4 |
| partition setup, hold | +0.708 ns, +0.131 ns | +0.707 ns, +0.131 ns |
| top setup, hold | +0.223 ns, +0.137 ns | +0.223 ns, +0.137 ns |
| flat setup, hold | +0.210 ns, +0.131 ns | +0.210 ns, +0.131 ns |
| spares left, partition and top | 1.57 %, 2.87 % | 1.56 %, 2.86 % |

Release 1.1 against release 1.0:

| figure | release-1 (9280449) | release-2 (9d52fba) |
|---|---|---|
| top die, own-area utilization | 9.689 mm2, 52.2% | 9.843 mm2, 50.2% |
| decap in the free row area, partition and top | 80.6%, four fifths by design | 93.2%, 95.9% (no gap without decap that a decap cell fits) |
| global Metal3 and Activ over the rectangle | 34.4%, 32.5% (fail) | pass (36.2%, 35.0%) |
| top density rows open | 5 (global Metal3, global Activ, windows, TopMetal2, utilization) | 3 (windows over the notch, TopMetal2) |
| top setup, hold | +0.230 ns, +0.097 ns | +0.223 ns, +0.137 ns |
| drop at 1.25 x power, VDD and VSS | 1.336%, 1.697% | 1.332%, 1.702% |
| gcell edges over the router's reserve | 11 | 9 |
| the kit's extra DRC rules | not run | run at both levels, no marker |
| mutant 24 | undecided | proved equivalent |

## Targets and measured results

| target | required | measured | run, state |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 8.333 ns, 5% OCV, 0.25 ns setup uncertainty | partition: setup +0.707 ns, hold +0.131 ns (fast), every mode and corner | release-3, met |
| | | top on the partition views: setup +0.223 ns, hold +0.137 ns (fast), every mode and corner | release-3, met |
| | | flat across the hierarchy: setup +0.210 ns (slow), hold +0.131 ns (fast); views and flat clocks agree within 0.007 ns | release-3, met |
| throughput, 8 iterations | at most 5,400 cycles a frame | 5,182 cycles (47.4 Mb/s), collision depth 5 | bench workload, met |
| extrinsic read latency without contention | within 8 cycles | 8 cycles (at the partition's input register) | RTL assertion in every bench run, unit bench case e, met |
| write visibility | readable 4 cycles after leaving its SISO | 216 of 216 reads 4 or more cycles later return it | unit bench case f, met |
| LLR input delay, decision output delay, ring I/O | 3.3 ns, 3.75 ns, 25 ns | port budgets met in sign-off's slack check | release-3, met |
| static IR drop per level | partition 0.35%, top 1.25% per rail | partition 0.244% (VDD), 0.182% (VSS); top 0.826% (VDD), 1.179% (VSS) with six taps per rail, each partition at its own run's power | release-3, met |
| static IR drop, 1.25 x decoding power | 2% per rail | 1.332% (VDD), 1.702% (VSS) by make targets-top | release-3, met |
| spare cells | 1.5% of cell area, every flop within 120 um | left after the ECO: partition 1.56% (63 clusters, 2 spares used, farthest flop 89.1 um); top 2.86% (183 clusters, 3 used, farthest flop 73.8 um) | release-3, met |
| starting utilization | partitions 54%, top 50% | partition 54.00%; top 50.16% over its own area (placed, with scan flip-flops, ties and spares) | release-2, met |
| channels between partitions | at most 40 um | 40.00 um (u_part0 to u_part1, u_part2 to u_part3) | floorplan check, met |
| die area (goal) | partition 1.17 mm2, top 9.85 mm2 | 1.154 mm2 (1,063.52 x 1,084.86 um); 9.843 mm2 (3,704.16 x 2,657.34 um) | release-2, met |
| TopMetal2 | none at either level | no shape in either GDS | release-2, met |
| scan | 2 chains a partition, 8 at the top, each through a partition chain | every chain shifts at its traced length; SRAMs idle in shift | release-3 (gate-level runs of the ECO's netlists), met |
| decap, fill | decap wherever filler goes; metal and front-end fill at every level | decap in every gap of the free rows that a decap cell fits (93.2% of the partition's free row area, 95.9% of the top's), plain filler only in gaps of one to three sites; metal fill at both levels, Activ fill at both, no GatPoly fill shapes (GatPoly 18% from the cells) | release-2, met but GatPoly fill |
| density over the rectangle | the kit's rules | global Activ and Metal1 to Metal5 pass (Activ 35.0%, Metal3 36.2% by a KLayout measurement of the merged GDS); 12 windows per layer lying 59 to 100% over the notch, and TopMetal2, open | release-2, open (pending) |
| antenna, DRC, LVS | clean on the final GDS | partition: all clean, the kit's extra rules too; top: antenna and LVS clean, DRC clean but for the density windows over the notch and TopMetal2, the extra rules without a marker | release-2, extra_rules-1 |
| cells | about 17,000 per partition, 14,000 top, 82,000 in all | 23,102 per partition, 25,696 top, 118,104 in all (synthesis) | release-2, over the estimate, within the sign-off ceilings |
| testbench coverage | 90% of lines and branches | top 98.5% lines, 97.7% branches on the patched RTL and testbench; partition 99.7%, 99.2% with its register bench | release-3, met |
| mutants | 85% of all, 70% in control | 29 of 30 (96.7%), 18 of 20 (90%) in control; the three survivors, release 1.1's, are proved equivalent on both RTLs | release-3, make mutant-proof, met |

## Closed and open

Closed toward release 1.3:

- The specification's limits with the power goals are in `signoff/`, and the locked testbench is release 1.2's; lock,
  design and bench pass at both levels (16 of 16 bench items at the top, 5,182 cycles a frame; 13 of 13 at the
  partition with its register bench at version 16'h0002).
- ECO 1's change is in the RTL, the reference model and the cases (case reset_ctrl); its patches, edit lists and
  configurations left the checkout, and the copy step of a later ECO leaves `build/` out whether it is a folder or a link
  (record clean_checkout-1).
- GatPoly fill: the kit's only GatPoly density rule is the global minimum of 15% (GFil.g), over drawn GatPoly and GatPoly
  filler together; its other GatPoly filler rules bound the shapes of filler where there is any. The cells' own GatPoly
  gives 18% over the rectangle, so the kit's rules ask for no GatPoly fill shapes, and neither level draws any.

Closed in release 1.2 (commit c1a1244, whose make targets are named here):

- ECO 1 at both levels as a metal-only change of release 1.1's routed, filled layouts (`make eco1-part`, `eco1-top`):
  spares found by query near the registers they serve, and for the CTRL bits the inverter each already had moved between
  D and Q, routed with no violation; no cell added, removed, moved or resized (record eco1-1). How each changed
  register's input cone maps onto the spares is in [eco/README.rst](eco/README.rst).
- Each level's ECO has its own sign-off configuration (`signoff/sccc_part_eco1.toml`, `signoff/sccc_top_eco1.toml`) with
  the locked limits, a `[frozen]` table and the resynthesised patched RTL as `files.synth`. Both pass frozen and
  equivalence; the partition's is SIGNOFF PASS and the top's SIGNOFF OPEN on release 1.1's pending rows alone (record
  release-3).
- The testbench of release 1.2 tests every new reset value, decodes frames after a reset without a CTRL write with the
  iterations the model gives, and tests the partition version at the partition's own ports; each reset alone and in
  mid-traffic runs as before. The threshold of 24 comes from the reference model (specification, section Early stop and
  final iteration).
- The project's checks run on the ECO's layouts (`make eco1-checks`): scan shift through every chain and the four-state
  reset at both levels, flat timing, the clock report, the targets with the spares left and the drop summed, and the
  mutant proofs on the patched RTL.
- `make signoff` goes on from release 1.1's levels to the ECO at both levels, and `make views` writes release 1.2's
  hand-off views from the ECO'd top. The integration notes have a section on the revision.

Closed in release 1.1:

- The top's own area is sized for 50% from the synthesized netlist with the scan flip-flops, ties and spares, within the
  9.85 mm2 goal (50.2% placed, 9.843 mm2); the added height went to the band and the strip, and the track budget and the
  floorplan check in CI follow.
- Decap in every gap of the free rows that a decap cell fits, at both levels; plain filler only in gaps of one to three
  sites. Decap placed after routing was tried: it broke M1Fil.c and pSD.b through the order of the pass, and no Metal1
  spacing rule (record decap-1). The ECO rounds take decap out where they place cells and put it back before routing. The
  targets script checks every row (`decap`).
- Global Metal1 to Metal5 and Activ density pass over the bounding rectangle: Metal3 fill of every size up to 5 um at both
  levels, and the top's Activ fill aimed at the kit's window maximum where the cells leave it short.
- The kit's extra DRC rules ran at both levels on the released layout, and found nothing (record extra_rules-1).
- A fault of frame control, found by a model-checking attempt on mutant 24: behind a frame of one iteration, a frame
  started while that frame's last statistics were on their way took its verdict settings too early, so a status was lost
  and the next one wrong. It is fixed (design review R31), a sweep in test=short shows it, and mutant 24 is now proved
  equivalent by an inductive invariant (`make mutant-proof`, in CI).
- The pictures of the partition and the top come from this floorplan's layouts, and the specification's floorplan section
  shows both.

Closed in release 1.0 and kept: the specification, interface, integration notes, checklist, design review (R1 to R31, F1
to F5 and the density decision), the ordering models (`make model`), the bit-exact reference model and its cases; the
testbench with twelve runs, the depth-7 runs and the boundary value check (`make bench-extra`), coverage and mutants in
CI, the extrinsic memory's unit testbench and the proofs of the equivalent mutants; the partition and the top through
the whole flow with an ECO round each on sign-off's parasitics; the project's own checks, each seen to fail on a damaged
input (`make gatesim`, `flat-timing`, `clock-report`, `targets-part`, `targets-top`, the floorplan checks, `make
check-top-lef`); the hand-off views (`make views`).

Open, each also in `signoff/pending` with its figure where sign-off judges it:

- The kit's density windows of 800 um that lie 59 to 100% over the notch (12 on each of Activ and Metal1 to Metal5),
  which the demodulator's layout fills, and the global TopMetal2 density, which belongs to the chip grid.
- Global routing of the top ends with a few gcell edges one track over the router's reserve, all with free tracks, around
  u_part2's pin corner; detailed routing closes every net. Three attempts are in record top_floorplan-6.
- Both levels are over the requirements' cell estimates (the reorder and reversal buffers of the partition, the
  serializers of the narrowed ports, and the bank BIST engines, return queues and collision queues of the top).
- The code decodes to low error rates only from about 3 dB Eb/N0 (reference model, 50 frames a point), which is the
  pair-wise interleaver with this rate-1 inner code, not the decoder.
- Not run: capture cycles in the gate-level scan run.
- Release 1.3's power goals: no power change is in this commit yet.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the RTL (lock, design description, testbench, coverage and mutants), the extrinsic
memory's unit testbench with the collision depth check, the proofs of the equivalent mutants, the partition's synthesis and
placement with its constraint and floorplan checks, the equivalence of the placed netlist to the RTL, the early sign-off
of the constraints of both levels, the floorplan checks of the partition and of the placed top with their damaged
inputs, and the target scripts on damaged inputs. `make signoff` runs the testbench runs outside sign-off's bench
(`make bench-extra`), builds every level from the checkout to the merged GDS, runs the sign-off of both levels and the
project's own checks (`make gatesim`, `flat-timing`, `clock-report`, `targets-part`, `targets-top`) and the hand-off
views (`make views`); it took 126 minutes for release-2, which ran it as `make signoff PART_SIGNOFF_ARGS=--record
TOP_SIGNOFF_ARGS=--record`. The kit's extra DRC rules, which a release of over 10,000 cells leaves out, run in
`signoff/sccc_part_extra.toml` and `signoff/sccc_top_extra.toml`. `make checklist` writes the checklist and the generated
tables of the integration notes from the last runs. Other targets: `make model` (the ordering models, outside CI), `make
part-layout`, `make top-layout`.

The project needs the installed sign-off command `signoff` (configured in `signoff/`), OpenROAD-flow-scripts with
OpenROAD and KLayout (`$FLOW_HOME`), Verilator, Yosys with ABC for two mutant proofs, a Python with the klayout module
(`$PYTHON_EXE`) for the GDS merge and fill, and the IHP SG13G2 kit in `$PDK_ROOT`. Synthesis, place and route, simulation and
equivalence run through the tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and the BIST engine, `part/` the partition, `top/` the top level |
| `tb/` | top-level testbench, unit testbench of the extrinsic memory, the two-port SRAM simulation model |
| `model/` | bit-exact cycle-level reference model (C++), case and dither generators, ordering models |
| `tests/cases/` | generated test frames with expected decisions and status |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts and settings |
| `signoff/` | sign-off configuration and limits of both levels, pending items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | table and records of the runs that decided something |
| `eco/` | method of a metal-only change and the threshold study of ECO 1 (release 1.2) |
