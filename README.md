# Sandbar-SCCC

Sandbar-SCCC is the shuffled-schedule decoder of a serially concatenated convolutional code (frames of 2,048
information bits, a 4-state rate-1/2 outer code, a pair-wise interleaver and a 4-state rate-1 inner code) for IHP SG13G2
at 120 MHz. Four hardened SISO partitions (`sccc_part`, each with three SRAMs) run an inner and an outer max-log SISO
at one trellis step per cycle in lockstep. The top (`sccc_top`) holds the extrinsic memory in eight two-port banks, the
interleaver, the crossbar with its collision queues, the read-after-write tracker, frame control with early stop, the
AXI4-Stream LLR input and decision output, the control ring and memory BIST. The design is described in
[doc/spec.rst](doc/spec.rst), its ports and registers in [doc/interface.rst](doc/interface.rst).

![routed top level](doc/images/top_routed.png)

The picture is the routed top level: the L with its notch (upper right) kept free for the demodulator, the four
partitions (pink) along both legs with the top's TopMetal1 straps running over them, the eight extrinsic banks along the
top edge and the notch, and the hub's logic between the banks and the partitions.

**Status: not signed off.** Both levels are routed, filled and merged into one GDS, and both have a full sign-off run.
The partition's run (part-signoff-3) is open only on the density of TopMetal1 and TopMetal2 of the partition alone; the
top's run (top_signoff-2) is SIGNOFF FAIL with 26 checks passing: drc fails only on density (the notch kept free and no front-end fill), on TopMetal2 left to the chip grid and on off-grid pins inside the kit's SRAMs, the transistor compare of the partitions did not finish in its 60-minute limit, and antenna is open; each stands in `signoff/pending` now. The channels between partitions are wider than the requirements allow. The
figures below come from the runs named in each row; the sign-off runs are of commit 12bb4f2 (partition) and f20dec1 (top), and the records are in
[runs/](runs/README.rst). The RTL is frozen at commit b62bc54.

## Targets and measured results

| target | required | measured | run, state |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 8.333 ns, 5% OCV, 0.25 ns setup uncertainty | partition: setup +0.596 ns, hold +0.121 ns (fast), every mode and corner | part-signoff-3, met |
| | | top on the partition views: setup +0.013 ns, hold +0.137 ns (fast), every mode and corner | top_signoff-2, met |
| | | flat across the hierarchy: setup +0.009 ns (slow), hold +0.121 ns (fast) | flat_timing-2, met |
| throughput, 8 iterations | at most 5,400 cycles a frame | 5,182 cycles (47.4 Mb/s), collision depth 5 | bench workload, met |
| extrinsic read latency without contention | within 8 cycles | 8 cycles (at the partition's input register) | RTL assertion in every bench run, unit bench case e, met |
| write visibility | readable 4 cycles after leaving its SISO | 216 of 216 reads 4 or more cycles later return it | unit bench case f, met |
| LLR input delay, decision output delay, ring I/O | 3.3 ns, 3.75 ns, 25 ns | port budgets met in sign-off's slack check | top_signoff-2, met |
| static IR drop, 1.25 x decoding power | 2% per rail (partition 0.6%, top 1.0%) | partition 0.238%; top 1.48% (VDD) / 1.47% (VSS) with the partitions' power; sum at 1.25 x about 2.15% | part-signoff-3, top_signoff-2, targets-2, top missed |
| spare cells | 1.5% of cell area, every flop within 120 um | partition 1.65% (63 clusters, farthest flop 87 um); top 1.55% (154 clusters), one flop 132.8 um from its cluster's centre | targets-1, targets-2; top missed |
| starting utilization | partitions 54%, top 50% | partition 55.6% at the floorplan, 58.2% final; top 43.4% over its own area | targets-1, targets-2, missed |
| channels between partitions | at most 40 um | 240, 160 and 120 um | top_route-4, missed |
| TopMetal2 | none at either level | no shape in either GDS | targets-1, targets-2, met |
| scan | 2 chains a partition, 8 at the top, each through a partition chain | every chain shifts at its traced length; SRAMs idle in shift | gatesim-2, met |
| decap, fill, density, antenna, DRC, LVS | clean on the final GDS | partition: LVS clean, no antenna fault, DRC only TopMetal1 and TopMetal2 global density; top: no geometric marker; density below the kit's minimum over the notch and without front-end fill, and TopMetal2 left to the chip grid; LVS at the partitions' pins clean, the partitions' transistor compare unfinished; 16 nets over the antenna ratio | part-signoff-3, top_signoff-2, open |
| cells | about 17,000 per partition, 14,000 top, 82,000 in all | 21,876 per partition, 24,890 top, 112,394 in all (synthesis) | part-signoff-3, top_signoff-2, over |
| testbench coverage | 90% of lines and branches | 98.2% lines, 97.0% branches | top_signoff-2 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (96.7%), 17 of 20 (85%) in control | top_signoff-2 |

## Closed and open

Closed:

- The specification, interface and integration notes, the design review table (R1 to R26), the ordering models
  (`make model`), the bit-exact reference model and its cases.
- The RTL of both levels at full size, frozen at commit b62bc54 (the SRAM wrappers holding their macros idle in test
  was the last change, found by the gate-level scan run). From that commit on, an RTL change needs a reason from a
  report, a review or a failing test, written in its commit.
- The testbench with its ten runs, coverage and mutants in CI, the unit testbench of the extrinsic memory.
- Both levels through the whole flow: scan, clock trees, routing, antenna repair, decap, fill, an ECO round on the
  sign-off's parasitics, the merged GDS of the top with the four partitions, and a full sign-off run of each.
- The project's own checks, each seen to fail on a damaged input: scan shift through every chain and the four-state
  reset run of both netlists (`make gatesim`), flat timing and the clock report across the hierarchy
  (`make flat-timing clock-report`), and the targets that sign-off does not measure (`make targets-part targets-top`).
- The hand-off views: `make gds lef lib netlist spef sdc` copy the merged GDS, the top's abstract, its Liberty at
  three corners (each written in a session of its own), the routed netlist, the extracted SPEF and the constraints.

Open, each also in `signoff/pending` with its figure:

- The channels between partitions are 240, 160 and 120 um against 40 um. u_part1 sits in the corner of the L and
  faces no edge of the hub, so at 40 um its nets and those of the two edges facing it cannot leave (design review
  R24, runs top_route-3 and top_route-4). A floorplan with the hub's logic between u_part0 and u_part1 and the
  pins on one partition edge would meet the limit; it is not built.
- The top's utilization over its own area is 43.4% against 50%, since the wider channels hold no cells and the
  die's height is set by the bank column; the partition starts at 55.6% against 54%, since the tie cells of the
  scan swap come after the floorplan is sized.
- 16 nets into the partitions' side-edge inputs exceed the antenna ratio (205 to 327 against 200). Diodes find rows
  only along the partitions' top and bottom edges; the router's own antenna check sees none of these nets
  (tools/README.rst).
- The kit's global TopMetal1 and TopMetal2 density rules fail on the partition alone, and TopMetal2 on the top: the
  requirements give TopMetal2 to the chip grid, and the top fills TopMetal1 over the partitions.
- The top's static drop is 1.48% (VDD) and 1.47% (VSS) against its 1.0% share, worst at u_part0 at the far end of
  the left leg; the sum with the partition's 0.238% comes to about 2.15% at 1.25 times the power, against 2%. Sign-off's
  own figure in the last run, 0.78% and 0.81%, leaves the four partitions' power out once the partition's transistor
  netlist is in the configuration (pending row `ir_top`, which starts with `tool:`); the earlier run of the same
  layout, with that power, stands in.
- The top's LVS compares every instance at its pins and passes there, but the transistor-level compare of the
  partition inside the top did not finish: Magic's read of the flattened partition had not ended after 60 minutes.
  The partition's own LVS passes.
- 12,288 off-grid markers lie on the pin shapes of the kit's SRAMs inside the partitions; the partition's own run takes
  these macros as the kit's black boxes and passes (pending row starting with `tool:`).
- One flip-flop of the top lies 132.8 um from its spare cluster's centre against 120 um.
- Both levels are over their planned cell counts: the reorder and reversal buffers of the partition and the bank
  BIST engines, return queues and collision queues of the top are the main contributors. The locked limits plan
  twice the requirements' estimates.
- Flat setup at the slow corner has 9 ps to spare: the partitions' clocks arrive up to 0.095 ns later than their
  timing views say (flat_timing-2).
- Four mutants survive at the top (the packer's empty flag, the partition's beta boundary load step, the iteration
  statistics capture while frozen, and an unreset BIST read flag); no port-visible effect was found, and none is
  proved equivalent.
- A core reset during BIST drops BIST_EN while a macro port may be active; the specification does not yet say what
  such a reset guarantees, and the bench does not run it.
- A collision depth of 2 never advances with this interleaver (three requests of one step reach one bank), so the
  usable range is 3 to 8; the RTL refuses a smaller depth at elaboration.
- The code decodes to low error rates only from about 3 dB Eb/N0 (reference model, 50 frames a point), which is the
  pair-wise interleaver with this rate-1 inner code, not the decoder.
- Not run: capture cycles in the gate-level scan run, the gate-level runs in Verilator, and the top's sign-off with
  the kit's extra DRC rules, which a release of this size leaves out too.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the RTL (lock, design description, testbench, coverage and mutants), the partition's
synthesis and placement with its constraint and floorplan checks, the equivalence of the placed netlist to the RTL, the
early sign-off of the constraints of both levels, the floorplan check of the partition, the target scripts on damaged
inputs, and the extrinsic memory's unit testbench. `make signoff` builds every level from the checkout to the merged
GDS, runs the sign-off of both levels and the project's own checks (`make gatesim`, `flat-timing`, `clock-report`,
`targets-part`, `targets-top`) and writes the hand-off views (`make gds lef lib netlist spef sdc`); it takes over an hour. Other targets: `make model` (the ordering models, outside CI), `make part-layout`, `make top-layout`.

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
