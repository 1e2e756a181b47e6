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

The picture is the routed top level of release 1.3: an L of 3,704.16 by 2,585.52 um whose notch (upper right) stays empty
for the demodulator, u_part0 and u_part1 mirrored along the top edge of the vertical leg, u_part2 and u_part3 along the
bottom edge of the horizontal leg with 40 um channels between them, the hub block with the eight banks in back-to-back pairs
in the outer corner, the band between the rows and the strip under the notch (red and yellow are the hub's signal wiring),
and the ring with the top's TopMetal1 straps.

**Release 1.3, not signed off at the top.** Release 1.3 lowers the power of continuous decoding by a fifth at both levels:
sign-off's power figure on release 1.2's workload is 30.39 mW for the partition (goal 33.4 mW, release 1.2 41.75 mW) and
180.21 mW for the top with its four partitions (goal 198 mW, release 1.2 247.41 mW). Synthesis turns every enable shared by
8 register bits or more into a kit clock gate, the BIST engines and the serializers run behind gates of their own whose
enable is their request or busy state, and the collision and return queue entries load only when they receive a word
(specification, section Power). Function, registers, ports, clocks, modes, port budgets and every other target are release
1.2's. It is a new base-layer revision that holds ECO 1's change in its RTL (after a core reset CTRL reads early_en 1,
min_iter 2 and threshold 24, ID 32'h5CCC_0002, partition version 16'h0002; interface description, section Registers), so
software reads the same registers as on release 1.2. Each level's outline follows its new netlist at the same starting
utilization, so the abstract changed (integration notes, section Revisions).

Record release-4 holds `make signoff` from a clean checkout of commit 8160bba with `build/` an empty plain folder, and
`signoff run --release` on each level. The partition is SIGNOFF PASS in both runs. The top is SIGNOFF OPEN in make
signoff's run and SIGNOFF FAIL under the release bars, in each on the kit's density windows over the notch and TopMetal2
alone (30 other checks pass), as for releases 1.1 and 1.2. `make bench-extra` failed on a time-out of its locked scripts
(below). The figures
below come from record release-4 unless another run is named; the records are in [runs/](runs/README.rst), and the power
recovery step by step in record power-2.

Release 1.2 was ECO 1 of release 1.1, made in the metal and via layers alone. It rebuilds from its own commit, c1a1244:
clone it, make `build/` a link to an empty folder elsewhere (its ECO steps copied the project with a linked build folder
only; record clean_checkout-1) and run `make signoff`. Its sign-off compares the lock of its own time, which has no power
goals. Its records are release-3 and eco1-1. The method of a metal-only change stays in [eco/](eco/README.rst).

What changed from release 1.2 to 1.3:

| figure | release 1.2 (release-3, 22197d6) | release 1.3 (release-4, 8160bba) |
|---|---|---|
| power, partition (goal 33.4 mW) | 41.75 mW | 30.39 mW |
| power, top with its partitions (goal 198 mW) | 247.41 mW | 180.21 mW |
| top's own cells | 80.41 mW | 58.65 mW |
| flip-flops, partition and top's own | 18.83 mW, 35.77 mW | 10.59 mW, 18.84 mW |
| clock tree, partition and top's own | 6.76 mW (619 buffers), 15.30 mW (1,087) | 3.26 mW (713), 8.68 mW (1,220) |
| clock gates, partition and top | 2, 2 | 440, 683 |
| registers behind a gate that closes in the workload | 0, 0 | 3,279, 5,574 |
| cells at synthesis, partition and top | 23,105, 25,708 | 16,891, 23,964 |
| partition die, top die | 1.154 mm2, 9.843 mm2 | 1.093 mm2, 9.577 mm2 |
| partition setup, hold | +0.707 ns, +0.131 ns | +0.551 ns, +0.143 ns |
| top setup, hold | +0.223 ns, +0.137 ns | +0.121 ns, +0.137 ns |
| drop, partition VDD and VSS | 0.244%, 0.182% | 0.117%, 0.114% |
| drop, top VDD and VSS | 0.826%, 1.179% | 0.585%, 0.839% |
| spares, partition and top | 1.56%, 2.86% | 1.53%, 2.56% |

## Targets and measured results

| target | required | measured | run, state |
|---|---|---|---|
| power of continuous decoding (goal) | partition 33.4 mW, top 198 mW, typical corner, release 1.2's workload | partition 30.39 mW; top 180.21 mW, each partition at its own run's figure | release-4, met |
| core clock, slow corner (1.08 V, 125 C) | 8.333 ns, 5% OCV, 0.25 ns setup uncertainty | partition: setup +0.551 ns, hold +0.143 ns (fast), every mode and corner, clock-gate enables included | release-4, met |
| | | top on the partition views: setup +0.121 ns, hold +0.137 ns (fast), every mode and corner | release-4, met |
| | | flat across the hierarchy: setup +0.108 ns (slow), hold +0.138 ns (fast); views and flat clocks agree within 0.008 ns | release-4, met |
| clock gates | enable setup and hold at every gate, every corner and mode | least enable setup +0.547 ns (partition BIST gate, 4 levels below it), hold +0.253 ns (fast); top +1.257 ns, +0.260 ns | release-4, make gate-report, met |
| throughput, 8 iterations | at most 5,400 cycles a frame | 5,182 cycles (47.4 Mb/s), collision depth 5 | bench workload, met |
| extrinsic read latency without contention | within 8 cycles | 8 cycles (at the partition's input register) | RTL assertion in every bench run, unit bench case e, met |
| write visibility | readable 4 cycles after leaving its SISO | 216 of 216 reads 4 or more cycles later return it | unit bench case f, met |
| LLR input delay, decision output delay, ring I/O | 3.3 ns, 3.75 ns, 25 ns | port budgets met in sign-off's slack check | release-4, met |
| static IR drop per level | partition 0.35%, top 1.25% per rail | partition 0.117% (VDD), 0.114% (VSS); top 0.585% (VDD), 0.839% (VSS) with six taps per rail, each partition at its own run's power | release-4, met |
| static IR drop, 1.25 x decoding power | 2% per rail | 0.875% (VDD), 1.191% (VSS) by make targets-top | release-4, met |
| spare cells | 1.5% of cell area, every flop within 120 um | partition 1.53% (62 clusters, farthest flop 99.6 um); top 2.56% (165 clusters, farthest flop 80.2 um) | release-4, met |
| starting utilization | partitions 54%, top 50% | partition 53.83%; top 49.57% over its own area (placed, with scan flip-flops, ties and spares) | release-4, met |
| channels between partitions | at most 40 um | 40.00 um (u_part0 to u_part1, u_part2 to u_part3) | floorplan check, met |
| die area (goal) | partition 1.17 mm2, top 9.85 mm2 | 1.093 mm2 (1,063.52 x 1,028.16 um); 9.577 mm2 (3,704.16 x 2,585.52 um) | release-4, met |
| TopMetal2 | none at either level | no shape in either GDS | release-4, met |
| scan | 2 chains a partition, 8 at the top, each through a partition chain | every chain shifts at its traced length with every clock gate open; SRAMs idle in shift | release-4 (gate-level runs), met |
| decap, fill | decap wherever filler goes; metal and front-end fill at every level | decap in every gap of the free rows that a decap cell fits (93.9% of the partition's free row area, 96.1% of the top's), plain filler only in gaps of one to three sites; metal fill and Activ fill at both levels | release-4, met |
| density over the rectangle | the kit's rules | global rules pass but TopMetal2; 12 windows on each of Activ and Metal1 to Metal5 lying mostly over the notch, and TopMetal2, open | release-4, open (pending) |
| antenna, DRC, LVS | clean on the final GDS | partition: all clean, the kit's extra rules too; top: antenna and LVS clean, DRC clean but for the density windows over the notch and TopMetal2, the kit's extra rules without a marker | release-4, open (pending) |
| cells | about 17,000 per partition, 14,000 top, 82,000 in all | 16,891 per partition, 23,964 top, 91,528 in all (synthesis) | release-4, top over its estimate, within the sign-off ceilings |
| testbench coverage | 90% of lines and branches | top 98.37% lines, 97.58% branches; partition 99.71% lines, 99.26% branches with its register bench | release-4, met |
| mutants | 85% of all, 70% in control | top 29 of 30 (96.7%), 18 of 20 (90%) in control, the three survivors proved equivalent (make mutant-proof); partition 27 of 30 (90%), 17 of 20 (85%) in control, the six survivors proved equivalent (make mutant-proof-part; mutant 14 under stated conditions, verification plan) | release-4, met |

## Closed and open

Closed in release 1.3:

- Both power goals, by sign-off's power check on the unchanged workload: clock gating in synthesis from groups of 8
  register bits (the least group from record power-1), whole-unit gates for the partition's and the banks' BIST and the
  boundary and configuration serializers, queue entries that load only on receipt, data registers that load with their
  valid, and the builder's clock tree with one buffer level below each gate among its registers (record power-2).
- Synthesis of the top times the reset ports as inputs (constraints' mode synth), without which it gated nothing there;
  layout and sign-off keep the reset ports' bound.
- Every gate's test enable is scan_en or test_mode: scan shift through every chain at its traced length and the four-state
  reset run at both levels; sign-off's equiv and rtl hold the gates' test enables at 0 as scan_en; the placed partition is
  proved equal to the RTL with the synthesis hints (`make equiv-part`, in CI).
- Each level's outline follows its starting utilization from the new netlist; the partition keeps its width of 11 strap
  pitches with its channel; the least bank channel of the top's floorplan follows the track budget (60 um; 68.5 um
  drawn); the drop sources follow the new outlines.
- Benches of their own for design review P1 and P2 (`make power-bench`, in CI): a queue filled and drained with no
  arrivals and its k-induction proof, two BIST runs back to back with a macro fault in the second at each level, a BIST
  stopped mid-run followed by a frame compared with the model, an assertion beside each whole-unit gate, and seeded
  faults that each of them catches (`make power-bench-faults`). The design review has P1 to P6.
- The power record of release 1.2 (power-1, `scripts/power/breakdown.py`), the recovery record (power-2) and the
  clock-gate report ranked by slack with the depth below each gate (`make gate-report`).
- The specification's limits with the power goals and release 1.2's locked testbench; ECO 1's change in the RTL, model
  and cases; the copy step of a later ECO leaves `build/` out whether a folder or a link (record clean_checkout-1).
- GatPoly fill: the kit's only GatPoly density rule is the global minimum of 15% (GFil.g), over drawn GatPoly and GatPoly
  filler together; its other GatPoly filler rules bound the shapes of filler where there is any. The cells' own GatPoly
  gives 18% over the rectangle, so the kit's rules ask for no GatPoly fill shapes, and neither level draws any.

Closed in release 1.2 (commit c1a1244): ECO 1 at both levels as a metal-only change of release 1.1's routed, filled
layouts, with sign-off's frozen check holding the base layers, pins, outline, clock tree and TopVia1 to TopMetal2, and
equivalence proving both ECO'd layouts against the resynthesised RTL (records eco1-1 and release-3).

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

- The kit's density windows of 800 um that lie mostly over the notch (12 on each of Activ and Metal1 to Metal5), which
  the demodulator's layout fills, and the global TopMetal2 density, which belongs to the chip grid.
- Global routing of the top ends with a gcell edge one track over the router's reserve on Metal3 in the band; detailed
  routing closes every net. Three attempts on release 1.1's floorplan are in record top_floorplan-6.
- The top is over the requirements' cell estimate (23,964 against 14,000: the bank BIST engines, return queues and
  collision queues), and so is the sum (91,528 against 82,000); the partition is now under its estimate.
- The code decodes to low error rates only from about 3 dB Eb/N0 (reference model, 50 frames a point), which is the
  pair-wise interleaver with this rate-1 inner code, not the decoder.
- Not run: capture cycles in the gate-level scan run.
- The proof of partition mutant 14 holds where the decoder does not step while the partition's own BIST holds the
  macros (and the assertions a_macros_quiet and a_start_position hold); outside that case, which the top never drives
  and the specification leaves undefined, no port run was tried.
- `make bench-extra` fails: the Verilator builds of the depth-7 bench and the boundary value check stop at the 900 s
  time-out of their locked scripts, compiling the locked testbench's initial process (record release-4).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the RTL (lock, design description, testbench, coverage and mutants), the extrinsic
memory's unit testbench with the collision depth check, the power benches with the queue proof, the proofs of the
equivalent mutants, the partition's synthesis and
placement with its constraint and floorplan checks, the equivalence of the placed netlist to the RTL, the early sign-off
of the constraints of both levels, the floorplan checks of the partition and of the placed top with their damaged
inputs, and the target scripts on damaged inputs. `make signoff` runs the testbench runs outside sign-off's bench
(`make bench-extra`) and the power benches, builds every level from the checkout to the merged GDS, runs the sign-off of both levels and the
project's own checks (`make gatesim`, `flat-timing`, `clock-report`, `targets-part`, `targets-top`, `gate-report`) and
the hand-off views (`make views`); it took 137 minutes for release-4, which ran it as `make signoff
PART_SIGNOFF_ARGS=--record TOP_SIGNOFF_ARGS=--record`. The kit's extra DRC rules, which a release of over 10,000 cells leaves out, run in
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
| `tb/` | top-level testbench and the partition's register bench (locked), unit testbench of the extrinsic memory, the two-port SRAM simulation model, the power benches (`tb/power`) |
| `model/` | bit-exact cycle-level reference model (C++), case and dither generators, ordering models |
| `tests/cases/` | generated test frames with expected decisions and status |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts and settings |
| `signoff/` | sign-off configuration and limits of both levels, pending items |
| `scripts/` | the project's own checks and the power breakdown |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | table and records of the runs that decided something |
| `eco/` | method of a metal-only change and the threshold study of ECO 1 (release 1.2) |
