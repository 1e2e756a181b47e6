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

**Status: not signed off.** The partition is signed off (SIGNOFF PASS, record part-signoff-4). The top's whole sign-off
(record top_signoff-4) passes every check but drc, which fails only on the kit's density rules in the pending list: the
notch, a fifth of the bounding rectangle, is empty, TopMetal2 belongs to the chip grid, and three Activ windows over
u_part3 and the strip fall short. That run fed each rail from seven taps; with the six that the chip grid gives, the
top's drop misses its share by 0.07% (record top_ir-3). The figures below come from the runs named in each row, on commit 5eb5a92 for the
top and its own scripts and commit 12cc471 for the partition; the records are in [runs/](runs/README.rst). The RTL
changed after its freeze at b62bc54 for the narrowed partition interface and three review items, each commit giving its
reason; the last RTL commit is 379bb3f. Release 1.0 is not made: the clean-checkout run of `make signoff` and the
release runs of sign-off have not been done.

## Targets and measured results

| target | required | measured | run, state |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 8.333 ns, 5% OCV, 0.25 ns setup uncertainty | partition: setup +0.390 ns, hold +0.106 ns (fast), every mode and corner | part-signoff-4, met |
| | | top on the partition views: setup +0.134 ns, hold +0.095 ns (fast), every mode and corner | top_signoff-4, met |
| | | flat across the hierarchy: setup +0.133 ns (slow), hold +0.096 ns (fast); views and flat clocks agree within 0.002 ns | flat_timing-4, met |
| throughput, 8 iterations | at most 5,400 cycles a frame | 5,182 cycles (47.4 Mb/s), collision depth 5 | bench workload, met |
| extrinsic read latency without contention | within 8 cycles | 8 cycles (at the partition's input register) | RTL assertion in every bench run, unit bench case e, met |
| write visibility | readable 4 cycles after leaving its SISO | 216 of 216 reads 4 or more cycles later return it | unit bench case f, met |
| LLR input delay, decision output delay, ring I/O | 3.3 ns, 3.75 ns, 25 ns | port budgets met in sign-off's slack check | top_signoff-4, met |
| static IR drop per level | partition 0.35%, top 1.25% per rail | partition 0.310% (VDD), 0.235% (VSS); top with six taps per rail 1.322% (VDD), 1.277% (VSS), each partition at its own run's power (seven taps: 1.239%, 1.226%) | part-signoff-4, top_ir-3; top missed |
| static IR drop, 1.25 x decoding power | 2% per rail | six taps: 2.04% (VDD) as the plain sum of both levels' worst; seven taps: 1.86% (VDD), 1.83% (VSS) by make targets-top | top_ir-3, targets-3; missed |
| spare cells | 1.5% of cell area, every flop within 120 um | partition 1.57% (63 clusters, farthest flop 101.7 um); top 2.73% (173 clusters, farthest flop 76.2 um) | make targets-part, targets-top, met |
| starting utilization | partitions 54%, top 50% | partition 54.00%; top 52.2% over its own area | make targets-part, targets-top; top missed |
| channels between partitions | at most 40 um | 40.00 um (u_part0 to u_part1, u_part2 to u_part3) | floorplan check, top_route-5, met |
| die area (goal) | partition 1.17 mm2, top 9.7 mm2 | 1.154 mm2 (1,063.52 x 1,084.86 um); 9.689 mm2 | part-signoff-4, top_signoff-4, met |
| TopMetal2 | none at either level | no shape in either GDS | make targets-part, targets-top, met |
| scan | 2 chains a partition, 8 at the top, each through a partition chain | every chain shifts at its traced length; SRAMs idle in shift | gatesim-3, met |
| decap, fill | before detailed routing; metal and front-end fill at every level | decap 11,584 cells (partition) and 62,893 (top) kept through the ECO rounds; metal, Activ and GatPoly fill at both levels | part-6, top_route-5, met |
| antenna, DRC, LVS | clean on the final GDS | partition: all clean; top: antenna and LVS clean, DRC clean but for the kit's density rules over the notch, TopMetal2 and three Activ windows | part-signoff-4, top_signoff-4, top density open |
| cells | about 17,000 per partition, 14,000 top, 82,000 in all | 23,102 per partition, 25,721 top, 118,129 in all (synthesis) | part-signoff-4, top_signoff-4, over the estimate, within the sign-off ceilings |
| testbench coverage | 90% of lines and branches | 98.3% lines, 97.5% branches | make bench (eleven runs) |
| mutants | 85% of all, 70% in control | 29 of 30 (96.7%), 17 of 20 (85%) in control; one survivor proved equivalent | make bench, make mutant-proof |

## Closed and open

Closed:

- The specification (with the revised floorplan's track budget), interface, integration notes, checklist, design review
  (R1 to R30, F1 to F5 and the density decision), the ordering models (`make model`), the bit-exact reference model and
  its cases.
- The narrowed partition interface (240 pins from 457), for the track budget of the strip under the notch; a frame
  received whole is decoded before BIST takes the macros; collision depths 2 and 8 are refused at elaboration; a core
  reset during BIST keeps the macros idle around the BIST_EN change. Each is an RTL change after the freeze, with its
  reason in its commit.
- The testbench with eleven runs (a high-SNR case among them), the depth-7 runs and the boundary value check
  (`make bench-extra`), coverage and mutants in CI, the extrinsic memory's unit testbench, the proof of the equivalent
  mutant (`make mutant-proof`).
- The partition on its revised floorplan, 1,063.52 um wide with every pin on its top edge, through the whole flow to
  SIGNOFF PASS.
- The top on the revised L: the hub block with the banks in the outer corner, the band and the strip, channels of 40 um,
  routed with no router marker, merged with the partitions' GDS, an ECO round on sign-off's parasitics, timing, antenna
  and LVS met.
- The project's own checks, each seen to fail on a damaged input: gate-level scan shift and four-state reset
  (`make gatesim`), flat timing and the clock report comparing every view with flat timing (`make flat-timing
  clock-report`), the targets sign-off does not measure (`make targets-part targets-top`), the floorplan checks of both
  levels, the abstract's pins against the final DEF (`make check-top-lef`).
- The hand-off views: `make views` (or `gds lef lib netlist spef sdc`) writes the merged GDS, the top's abstract with
  the notch and TopMetal2 open, its Liberty at three corners each from sign-off's parasitics in a session of its own,
  the routed netlist, the SPEF of three corners and one SDC per mode.

Open, each also in `signoff/pending` with its figure where sign-off judges it:

- The kit's density rules over the top's bounding rectangle: global Metal1 to Metal4 at 29.4 to 33.6% and Activ at
  31.2% against 35%, since the notch (19.9% of the rectangle) is empty; 12 windows of 800 um per metal layer, each 61 to
  100% over the notch; TopMetal2, which belongs to the chip grid. Three Activ windows lie only 37% over the notch, over
  u_part3 and the strip: the partition's Activ is 37.4% against the 44% its fill aims at, since filler and decap cells
  fill every row gap. More decap in place of filler cells in the partition would lift it to about 42%; not done.
- The top's utilization over its own area is 52.2% against 50% at the floorplan: a die large enough for 50% would
  break the 9.7 mm2 goal, which the band's height for routing already nearly fills.
- Global routing of the top ends with 4 to 5 gcell edges one track over the router's reserve at u_part2's pin corner,
  none over the raw capacity; detailed routing closes them (top_route-5).
- The top's drop with six taps per rail is 1.322% (VDD) and 1.277% (VSS) against its 1.25% share, and the sum at 1.25
  times the power 2.04% on VDD. Four tap sets were tried (top_ir-3); the band over u_part2 is fed through the
  partitions' 4 um TopMetal1 straps, and 12 um straps would bring the top to about 1.1% (top_ir_l), which needs the
  partition run again. The whole sign-off ran with seven taps per rail (1.239%, 1.226%).
- Three top mutants survive: two with an argument of equivalence but no proof (a whole-top proof did not finish in 20
  minutes), and one that needs a failing BIST, which the macro models cannot give.
- Both levels are over the requirements' cell estimates (the reorder and reversal buffers of the partition, the
  serializers of the narrowed ports, and the bank BIST engines, return queues and collision queues of the top).
- The code decodes to low error rates only from about 3 dB Eb/N0 (reference model, 50 frames a point), which is the
  pair-wise interleaver with this rate-1 inner code, not the decoder.
- Not run: capture cycles in the gate-level scan run, the kit's extra DRC rules (left out for a design of this size),
  `signoff run --release` on either level, and the release run of `make signoff` from a clean checkout.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the RTL (lock, design description, testbench, coverage and mutants), the extrinsic
memory's unit testbench with the collision depth check, the proof of the equivalent mutant, the partition's synthesis and
placement with its constraint and floorplan checks, the equivalence of the placed netlist to the RTL, the early sign-off
of the constraints of both levels, the floorplan checks of the partition and of the placed top with their damaged
inputs, and the target scripts on damaged inputs. `make signoff` runs the testbench runs outside sign-off's bench
(`make bench-extra`), builds every level from the checkout to the merged GDS, runs the sign-off of both levels and the
project's own checks (`make gatesim`, `flat-timing`, `clock-report`, `targets-part`, `targets-top`) and writes the
hand-off views (`make views`); it takes a few hours. `make checklist` writes the checklist and the generated tables of
the integration notes from those runs. Other targets: `make model` (the ordering models, outside CI),
`make part-layout`, `make top-layout`.

The project needs the installed sign-off command `signoff` (configured in `signoff/`), OpenROAD-flow-scripts with
OpenROAD and KLayout, Verilator, and the IHP SG13G2 kit in `$PDK_ROOT`. Synthesis, place and route, simulation and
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
