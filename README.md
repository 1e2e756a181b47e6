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

The picture is the routed top level of release 1.4: an L of 3,704.16 by 2,589.30 um whose notch (upper right) stays empty
for the demodulator, u_part0 and u_part1 mirrored along the top edge of the vertical leg, u_part2 and u_part3 along the
bottom edge of the horizontal leg with 40 um channels between them, the hub block with the eight banks in back-to-back pairs
in the outer corner, the band between the rows and the strip under the notch (red and yellow are the hub's signal wiring),
and the ring with the top's TopMetal1 straps.

**Release 1.4, not signed off at the top.** Release 1.4 mends four faults of release 1.3 that tests at the top's ports
found, and measures three targets as the requirements and documents state them. A partition's own BIST, started from the
ring, hung the LLR input after an odd number of frames and could overwrite a loaded frame; it now runs only in an idle
block and is otherwise refused with status 3. llr_tready now stays low while a whole frame waits to start, a short frame is
counted as its tlast is taken, and a partition's signatures read 0 until its BIST is done (design review T1 to T4;
interface description). Spare cells are counted without their tie cells, the hand-off SDC of every mode and corner
carries the reference pins that sign-off timed, and sign-off's power covers whole frames of continuous decoding, which
puts both power figures closer to their goals: 33.04 mW for the partition (goal 33.4 mW) and 197.02 mW for
the top with its partitions (goal 198 mW). It is a new base-layer revision: registers, ports, clocks, modes and port
budgets are release 1.3's, the ID reads as release 1.2's, the partition's outline is unchanged and the top's die is one
row taller (integration notes, section Revisions).

Record release-5 holds `make signoff` from a clean checkout of commit 65dbcb4 with `build/` an empty plain folder. The
partition is SIGNOFF PASS in make signoff's run (29 passed) and under the release bars (`signoff run --release`, 30
passed, lock and record included). The top is SIGNOFF OPEN in make signoff's run on the kit's density windows over the
notch and TopMetal2 alone (29 other checks pass), as for releases 1.1 to 1.3; under the release bars it is SIGNOFF FAIL
on the same rows alone (30 passed, lock, levels, goals and record included). Every project step of `make signoff`
passed, `make bench-extra` included. The figures below come from record release-5 unless another run is named; the
records are in [runs/](runs/README.rst).

Release 1.3 rebuilds from commit 999fed5 (records release-4, power-1 and power-2), and release 1.2, ECO 1 of release 1.1
in the metal and via layers alone, from commit c1a1244: clone it, make `build/` a link to an empty folder elsewhere (its
ECO steps copied the project with a linked build folder only; record clean_checkout-1) and run `make signoff`. Each compares
the lock of its own time. The method of a metal-only change stays in [eco/](eco/README.rst).

What changed from release 1.3 to 1.4 (release 1.3's power is the average over the whole workload run, as sign-off then
measured it, and its spares include their tie cells, as the target script then counted them):

| figure | release 1.3 (release-4, 8160bba) | release 1.4 (release-5, 65dbcb4) |
|---|---|---|
| power, partition (goal 33.4 mW) | 30.39 mW, whole run | 33.04 mW, whole frames |
| power, top with its partitions (goal 198 mW) | 180.21 mW, whole run | 197.02 mW, whole frames |
| cells at synthesis (sign-off's count), partition and top | 16,888, 23,952 | 16,884, 24,038 |
| partition die, top die | 1.093 mm2, 9.577 mm2 | 1.093 mm2, 9.591 mm2 |
| partition setup, hold | +0.551 ns, +0.143 ns | +0.660 ns, +0.142 ns |
| top setup, hold | +0.121 ns, +0.137 ns | +0.291 ns, +0.136 ns |
| drop, partition VDD and VSS | 0.117%, 0.114% | 0.128%, 0.138% |
| drop, top VDD and VSS | 0.585%, 0.839% | 0.668%, 0.921% |
| spares, partition and top | 1.53%, 2.56% with ties (1.33%, 2.19% without) | 1.61%, 2.17% without ties |

## Targets and measured results

| target | required | measured | run, state |
|---|---|---|---|
| power of continuous decoding (goal) | partition 33.4 mW, top 198 mW, typical corner, whole frames of the workload | partition 33.04 mW; top 197.02 mW, each partition at its own run's figure, from 61.401 to 190.961 us (three frame periods) | release-5, met |
| core clock, slow corner (1.08 V, 125 C) | 8.333 ns, 5% OCV, 0.25 ns setup uncertainty | partition: setup +0.660 ns, hold +0.142 ns (fast), every mode and corner, clock-gate enables included | release-5, met |
| | | top on the partition views: setup +0.291 ns, hold +0.136 ns (fast), every mode and corner | release-5, met |
| | | flat across the hierarchy: setup +0.285 ns (slow), hold +0.126 ns (fast); views and flat clocks agree within 0.001 ns | release-5, met |
| clock gates | enable setup and hold at every gate, every corner and mode | least enable setup +0.976 ns (partition, slow), hold +0.240 ns (fast); top +1.118 ns, +0.243 ns | release-5, make gate-report, met |
| throughput, 8 iterations | at most 5,400 cycles a frame | 5,182 cycles (47.4 Mb/s), collision depth 5 | bench workload, met |
| extrinsic read latency without contention | within 8 cycles | 8 cycles (at the partition's input register) | RTL assertion in every bench run, unit bench case e, met |
| write visibility | readable 4 cycles after leaving its SISO | 216 of 216 reads 4 or more cycles later return it | unit bench case f, met |
| LLR input delay, decision output delay, ring I/O | 3.3 ns, 3.75 ns, 25 ns | port budgets met in sign-off's slack check; the hand-off SDC of each mode and corner states them with sign-off's reference pins | release-5, met |
| static IR drop per level | partition 0.35%, top 1.25% per rail | partition 0.128% (VDD), 0.138% (VSS); top 0.668% (VDD), 0.921% (VSS) with six taps per rail, each partition at its own run's power | release-5, met |
| static IR drop, 1.25 x decoding power | 2% per rail | 0.961% (VDD), 1.323% (VSS) by make targets-top | release-5, met |
| spare cells | 1.5% of cell area, tied off, every flop within 120 um | partition 1.61% without ties (63 clusters, farthest flop 88.1 um); top 2.17% (164 clusters, farthest flop 81.1 um) | release-5, met |
| starting utilization | partitions 54%, top 50% | partition 53.83%; top 49.54% over its own area (placed, with scan flip-flops, ties and spares) | release-5, met |
| channels between partitions | at most 40 um | 40.00 um (u_part0 to u_part1, u_part2 to u_part3) | floorplan check, met |
| die area (goal) | partition 1.17 mm2, top 9.85 mm2 | 1.093 mm2 (1,063.52 x 1,028.16 um); 9.591 mm2 (3,704.16 x 2,589.30 um) | release-5, met |
| TopMetal2 | none at either level | no shape in either GDS | release-5, met |
| scan | 2 chains a partition, 8 at the top, each through a partition chain | every chain shifts at its traced length with every clock gate open; SRAMs idle in shift | release-5 (gate-level runs), met |
| decap, fill | decap wherever filler goes; metal and front-end fill at every level | decap in every gap of the free rows that a decap cell fits (94.1% of the partition's free row area, 96.3% of the top's), plain filler only in gaps of one to three sites; metal fill and Activ fill at both levels | release-5, met |
| density over the rectangle | the kit's rules | global rules pass but TopMetal2; 12 windows on each of Activ and Metal1 to Metal5 lying mostly over the notch, and TopMetal2, open | release-5, open (pending) |
| antenna, DRC, LVS | clean on the final GDS | partition: all clean, the kit's extra rules too; top: antenna and LVS clean, DRC clean but for the density windows over the notch and TopMetal2; the kit's extra rules not run on release 1.4's top | release-5, open (pending) |
| cells | about 17,000 per partition, 14,000 top, 82,000 in all | 16,884 per partition, 24,038 top, 91,574 in all (synthesis) | release-5, top over its estimate, within the sign-off ceilings |
| testbench coverage | 90% of lines and branches | top 98.68% lines, 97.70% branches; partition 99.70% lines, 99.27% branches with its register bench | release-5, met |
| mutants | 85% of all, 70% in control | top 29 of 30 (96.7%), 18 of 20 (90%) in control, the three survivors proved equivalent (make mutant-proof); partition 26 of 30 (86.7%), 17 of 20 (85%) in control, six survivors proved equivalent (make mutant-proof-part) and survivor 3 caught by the partition BIST bench (verification plan) | release-5, met |

## Closed and open

Closed in release 1.4:

- A partition's own BIST, started by a ring write to its register 0, no longer hangs the LLR input, and nothing of a
  loaded or decoding frame is lost to it: no BIST changes the LLR halves, the load half or the frame parity, and frame
  control grants such a start only in an idle block, with the input closed until the partition has finished; otherwise
  the write is answered with status 3, and a top BIST start meanwhile waits for it (interface description, sections
  Registers and Where requests meet; design review T1).
- llr_tready is low from the cycle after a whole frame's tlast is taken until that frame starts, so no beat of a further
  frame enters the skid buffer (T2); a frame is counted as its tlast is taken, and a BIST start counts as partial only a
  frame begun without its tlast (T3); a partition's signatures read 0 until its BIST is done (T4). Each fault has a check
  in the testbench that fails on release 1.3's RTL (verification plan, section Release 1.4), in test=bist and
  test=malformed, so the twelve runs stay, and run alone at depth 7.
- Spare cells are counted without their tie cells, in the cluster sizing and in the target script, and both levels meet
  1.5 %.
- The hand-off SDC holds every mode at every corner with the reference pins that sign-off timed, and
  `scripts/handoff/sdc_refs.py` compares each budget with sign-off's (`make sdc`).
- Sign-off's power covers whole frames of continuous decoding: the workload test prints the window, three frame periods
  from the first beat of frame 2 to that of frame 5, and both `[power]` tables take it.
- The interface description, specification and integration notes close the ten gaps that were found in them, and drop
  the stale limitation on a core reset during BIST.
- `make bench-extra` passes: the depth-7 and boundary scripts build the testbench at -O0 (two minutes instead of over
  half an hour).
- Partition survivor 3 of sign-off's draw (bit 31 of the inner alpha signature read) is caught by the partition BIST bench
  in `tb/power`, which has a faulty inner alpha macro; mutant 14's proof no longer depends on an untried case, since the
  top grants a partition's own BIST only with the decoder idle.

Closed in release 1.3 (commit 999fed5):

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
- Global routing of the top ends with three gcell edges one or two tracks over the router's reserve (Metal4, Metal5,
  TopMetal1); detailed routing closes every net. Three attempts on release 1.1's floorplan are in record top_floorplan-6.
- The top is over the requirements' cell estimate (24,038 against 14,000: the bank BIST engines, return queues and
  collision queues), and so is the sum (91,574 against 82,000); the partition is under its estimate.
- The code decodes to low error rates only from about 3 dB Eb/N0 (reference model, 50 frames a point), which is the
  pair-wise interleaver with this rate-1 inner code, not the decoder.
- Not run: capture cycles in the gate-level scan run, and the kit's extra DRC rules on release 1.4's top (the partition's
  sign-off runs them and passes; on release 1.3's top they gave only the pending density rows, record release-4).
- Sign-off's partition mutant check still counts survivor 3 and the six proved equivalent as survivors, because the
  partition BIST bench that catches 3 and the proofs lie outside its draw.
- The power goals are met with little to spare: the partition by 0.36 mW (1.1 %) and the top by 0.98 mW (0.5 %).
- No register tells release 1.4 from 1.3: the ID and the partition version keep release 1.2's values, since the faults'
  mends add no register (interface description, section Registers).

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
the hand-off views (`make views`, with the SDC of each mode at each corner checked against sign-off's); it took 122
minutes for release-5, which ran it as `make signoff PART_SIGNOFF_ARGS=--record TOP_SIGNOFF_ARGS=--record`. The kit's extra DRC rules, which a release of over 10,000 cells leaves out, run in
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
| `tb/` | top-level testbench and the partition's register bench, unit testbench of the extrinsic memory, the two-port SRAM simulation model, the power benches (`tb/power`) |
| `model/` | bit-exact cycle-level reference model (C++), case and dither generators, ordering models |
| `tests/cases/` | generated test frames with expected decisions and status |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts and settings |
| `signoff/` | sign-off configuration and limits of both levels, pending items |
| `scripts/` | the project's own checks and the power breakdown |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | table and records of the runs that decided something |
| `eco/` | method of a metal-only change and the threshold study of ECO 1 (release 1.2) |
