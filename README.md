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

The picture is the routed top level on the revised floorplan: an L of 3,704.16 by 2,615.76 um whose notch (upper
right) stays empty for the demodulator, u_part0 and u_part1 mirrored along the top edge of the vertical leg, u_part2 and
u_part3 along the bottom edge of the horizontal leg with 40 um channels between them, the hub block with the eight banks
in back-to-back pairs in the outer corner, the band between the rows and the strip under the notch (red and yellow are
the hub's signal wiring), and the ring with the top's TopMetal1 straps.

**Release 1.0, not signed off.** The release run (record release-1) built every level from a clean checkout of commit
9280449 with an empty build folder in 106 minutes. The partition is signed off (SIGNOFF PASS). The top's sign-off is
SIGNOFF OPEN: every check passes but drc, which fails only on the kit's density rules in the pending list, since the
notch, a fifth of the bounding rectangle, is empty and TopMetal2 belongs to the chip grid. Of the project's own checks
only the top's starting utilization misses (52.2% against 50%). `signoff run --release` then gave SIGNOFF PASS for the
partition and SIGNOFF FAIL for the top, on the same density rules, since the release bars admit no open item. Every figure below comes from release-1 on commit 9280449 unless its row names another
run; the records are in [runs/](runs/README.rst). The RTL changed after its freeze at b62bc54 for the narrowed partition
interface and three review items, each commit giving its reason; the last RTL commit is 379bb3f.

## Targets and measured results

| target | required | measured | run, state |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 8.333 ns, 5% OCV, 0.25 ns setup uncertainty | partition: setup +0.704 ns, hold +0.100 ns (fast), every mode and corner | release-1, met |
| | | top on the partition views: setup +0.230 ns, hold +0.097 ns (fast), every mode and corner | release-1, met |
| | | flat across the hierarchy: setup +0.230 ns (slow), hold +0.098 ns (fast); views and flat clocks agree within 0.005 ns | release-1, met |
| throughput, 8 iterations | at most 5,400 cycles a frame | 5,182 cycles (47.4 Mb/s), collision depth 5 | bench workload, met |
| extrinsic read latency without contention | within 8 cycles | 8 cycles (at the partition's input register) | RTL assertion in every bench run, unit bench case e, met |
| write visibility | readable 4 cycles after leaving its SISO | 216 of 216 reads 4 or more cycles later return it | unit bench case f, met |
| LLR input delay, decision output delay, ring I/O | 3.3 ns, 3.75 ns, 25 ns | port budgets met in sign-off's slack check | release-1, met |
| static IR drop per level | partition 0.35%, top 1.25% per rail | partition 0.243% (VDD), 0.178% (VSS); top 1.013% (VDD), 1.180% (VSS) with six taps per rail, each partition at its own run's power | release-1, met |
| static IR drop, 1.25 x decoding power | 2% per rail | 1.336% (VDD), 1.697% (VSS) by make targets-top | release-1, met |
| spare cells | 1.5% of cell area, every flop within 120 um | partition 1.57% (63 clusters, farthest flop 89.1 um); top 2.79% (178 clusters, farthest flop 74.4 um) | release-1, met |
| starting utilization | partitions 54%, top 50% | partition 54.00%; top 52.2% over its own area | release-1; top missed |
| channels between partitions | at most 40 um | 40.00 um (u_part0 to u_part1, u_part2 to u_part3) | floorplan check, met |
| die area (goal) | partition 1.17 mm2, top 9.7 mm2 | 1.154 mm2 (1,063.52 x 1,084.86 um); 9.689 mm2 | release-1, met |
| TopMetal2 | none at either level | no shape in either GDS | release-1, met |
| scan | 2 chains a partition, 8 at the top, each through a partition chain | every chain shifts at its traced length; SRAMs idle in shift | release-1 (make gatesim), met |
| decap, fill | decap wherever filler goes; metal and front-end fill at every level | decap in four fifths of the free rows (30,943 cells in the partition, 62,672 at the top), filler in the rest for the ECO rounds; metal fill at both levels, Activ fill at both, GatPoly fill at the top only | release-1; decap missed |
| antenna, DRC, LVS | clean on the final GDS | partition: all clean; top: antenna and LVS clean, DRC clean but for the kit's density rules over the notch, global Metal3 and Activ, and TopMetal2 | release-1, top density open |
| cells | about 17,000 per partition, 14,000 top, 82,000 in all | 23,102 per partition, 25,721 top, 118,129 in all (synthesis) | release-1, over the estimate, within the sign-off ceilings |
| testbench coverage | 90% of lines and branches | 98.5% lines, 97.7% branches | release-1 (twelve runs), met |
| mutants | 85% of all, 70% in control | 29 of 30 (96.7%), 18 of 20 (90%) in control; of the three survivors two are proved equivalent | release-1, make mutant-proof, met |

## Closed and open

Closed:

- The specification (with the revised floorplan's track budget), interface, integration notes, checklist, design review
  (R1 to R30, F1 to F5 and the density decision), the ordering models (`make model`), the bit-exact reference model and
  its cases.
- The narrowed partition interface (240 pins from 457), for the track budget of the strip under the notch; a frame
  received whole is decoded before BIST takes the macros; collision depths 2 and 8 are refused at elaboration; a core
  reset during BIST keeps the macros idle around the BIST_EN change. Each is an RTL change after the freeze, with its
  reason in its commit.
- The testbench with twelve runs (a high-SNR case and a BIST with a stuck bank bit among them), the depth-7 runs and the
  boundary value check (`make bench-extra`), coverage and mutants in CI, the extrinsic memory's unit testbench, and the
  proofs of the two equivalent mutants 93 and 108 (`make mutant-proof`).
- The partition on its revised floorplan, 1,063.52 um wide with every pin on its top edge and 12 um TopMetal1 straps,
  through the whole flow to SIGNOFF PASS.
- The top on the revised L: the hub block with the banks in the outer corner, the band and the strip, channels of 40 um,
  routed with no router marker, merged with the partitions' GDS, an ECO round on sign-off's parasitics, timing, drop with
  six taps per rail, antenna and LVS met.
- The project's own checks, each seen to fail on a damaged input: gate-level scan shift and four-state reset
  (`make gatesim`), flat timing and the clock report comparing every view with flat timing (`make flat-timing
  clock-report`), the targets sign-off does not measure (`make targets-part targets-top`), the floorplan checks of both
  levels, the abstract's pins against the final DEF (`make check-top-lef`).
- The hand-off views: `make views` (or `gds lef lib netlist spef sdc`) writes the merged GDS, the top's abstract with
  the notch and TopMetal2 open, its Liberty at three corners each from sign-off's parasitics in a session of its own,
  the routed netlist, the SPEF of three corners and one SDC per mode.
- The release run of `make signoff` from a clean checkout (release-1) and `signoff run --release` on each level.

Open, each also in `signoff/pending` with its figure where sign-off judges it:

- The kit's density rules over the top's bounding rectangle: global Metal3 at 34.4% and Activ at 32.5% against 35%,
  since the notch (19.9% of the rectangle) is empty; 12 windows of 800 um on each of Activ and Metal1 to Metal5, each 61
  to 100% over the notch; TopMetal2, which belongs to the chip grid. Global Metal1, Metal2 and Metal4 pass since the
  top's metal fill covers the whole die. More Metal3 fill in the partitions (37.1%, their lowest metal) would be the next
  step for the global Metal3 rule; not done.
- The top's utilization over its own area is 52.2% against 50% at the floorplan: a die large enough for 50% would
  break the 9.7 mm2 goal, which the band's height for routing already nearly fills.
- Decap stands in four fifths of the free rows, not wherever filler goes: the rest is the room from which the ECO rounds
  take their buffers, and decap placed after detailed routing breaks the kit's Metal1 rules. The partition's GDS has no
  GatPoly fill shapes (its GatPoly is 24.8% from the cells, and the top's GatPoly rule passes).
- Global routing of the top ends with 11 gcell edges one track over the router's reserve, none short of tracks;
  detailed routing closes them.
- Mutant 24 survives: no test reaches the state in which it differs, and its proof stays undecided after 1,400 s of
  model checking, so `tools/mutant_proof.sh 24` fails. The proof of mutant 93 rests on four model-checked properties and
  a short argument by hand that they exclude its condition (verification plan, section Coverage and mutants).
- Both levels are over the requirements' cell estimates (the reorder and reversal buffers of the partition, the
  serializers of the narrowed ports, and the bank BIST engines, return queues and collision queues of the top).
- The code decodes to low error rates only from about 3 dB Eb/N0 (reference model, 50 frames a point), which is the
  pair-wise interleaver with this rate-1 inner code, not the decoder.
- Not run: capture cycles in the gate-level scan run, and the kit's extra DRC rules (left out for a design of this size).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the RTL (lock, design description, testbench, coverage and mutants), the extrinsic
memory's unit testbench with the collision depth check, the proofs of the equivalent mutants, the partition's synthesis and
placement with its constraint and floorplan checks, the equivalence of the placed netlist to the RTL, the early sign-off
of the constraints of both levels, the floorplan checks of the partition and of the placed top with their damaged
inputs, and the target scripts on damaged inputs. `make signoff` runs the testbench runs outside sign-off's bench
(`make bench-extra`), builds every level from the checkout to the merged GDS, runs the sign-off of both levels and the
project's own checks (`make gatesim`, `flat-timing`, `clock-report`, `targets-part`, `targets-top`) and writes the
hand-off views (`make views`); it took 106 minutes for release-1, which ran it as `make signoff PART_SIGNOFF_ARGS=--record
TOP_SIGNOFF_ARGS=--record` and then `signoff run signoff/NAME.toml --release` on each level. `make checklist` writes the checklist and the generated tables of
the integration notes from those runs. Other targets: `make model` (the ordering models, outside CI),
`make part-layout`, `make top-layout`.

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
