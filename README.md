# Sandbar-SCCC

Sandbar-SCCC is the shuffled-schedule decoder of a serially concatenated convolutional code (frames of 2,048
information bits, a 4-state rate-1/2 outer code, a pair-wise interleaver and a 4-state rate-1 inner code) for IHP SG13G2
at 120 MHz. Four hardened SISO partitions (`sccc_part`, each with three SRAMs) run an inner and an outer max-log SISO
at one trellis step per cycle in lockstep. The top (`sccc_top`) holds the extrinsic memory in eight two-port banks, the
interleaver, the crossbar with its collision queues, the read-after-write tracker, frame control with early stop, the
AXI4-Stream LLR input and decision output, the control ring and memory BIST. The design is described in
[doc/spec.rst](doc/spec.rst), its ports and registers in [doc/interface.rst](doc/interface.rst).

![placed top level](doc/images/top_placed.png)

The picture is the top level after placement: the L with its notch (upper right) kept free for the demodulator, the
four partitions along both legs, the eight extrinsic banks along the top edge and the notch, and the hub's logic
between them and the partitions' pin corners.

**Status: not signed off.** The partition passes sign-off (`SIGNOFF PASS`, run part-signoff-2); the top level is placed with its
clock tree but does not route yet, so its layout checks and the hand-off views are open. Figures below come from
the runs named in each row: the partition's sign-off ran on commit 3c88b8f, the bench, coverage and mutant figures
on a clean checkout of commit 00511e9, and the top's on the netlist and views of its records; the records are in [runs/](runs/README.rst).

## Targets and measured results

| target | required | measured | run, state |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 8.333 ns, 5% OCV, 0.25 ns setup uncertainty | partition: setup +0.486 ns, hold +0.133 ns (fast), every mode and corner | part-signoff-2, met |
| | | top: setup +0.111 ns, hold +0.100 ns (fast) after the clock tree, estimated wires | top_route-3, not routed |
| throughput, 8 iterations | at most 5,400 cycles a frame | 5,182 cycles (47.4 Mb/s), collision depth 5 | bench workload, met |
| extrinsic read latency without contention | within 8 cycles | 8 cycles (at the partition's input register) | RTL assertion in every bench run, unit bench case e, met |
| write visibility | readable 4 cycles after leaving its SISO | 216 of 216 reads 4 or more cycles later return it | unit bench case f, met |
| LLR input delay, decision output delay, ring I/O | 3.3 ns, 3.75 ns, 25 ns | constraints pass early sign-off at both levels | CI early-top; slack after routing open |
| static IR drop, 1.25 x decoding power | 2% per rail (partition 0.6%, top 1.0%) | partition 0.282%; top estimate 2.21% (VDD) / 1.81% (VSS) | part-signoff-2 met; top_route-3 missed |
| spare cells | 1.5% of cell area, every flop within 120 um | partition 1.6% (68 clusters); top 1.59% (130 clusters) | part-4, top_route, met at placement |
| starting utilization | partitions 54%, top 50% | partition 56.8% placed, 58.4% final; top 51.2% | part-4, part-signoff-2, top_floorplan |
| channels between partitions | at most 40 um | 40.00 um | top_floorplan, top_route-3, met |
| decap, fill, density, antenna, DRC, LVS | clean on the final GDS | partition: 0 DRC markers, LVS clean, 0 antenna | part-signoff-2; top open |
| cells | about 17,000 per partition, 14,000 top, 82,000 in all | 21,812 per partition, 25,420 top, 112,668 in all (synthesis) | first synthesis at depth 5, over |
| testbench coverage | 90% of lines and branches | 98.2% lines, 97.0% branches | CI coverage |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 (90%), 17 of 20 (85%) | CI mutants |

## Closed and open

Closed: the specification, interface and integration notes, the design review table, the ordering models
(`make model`), the bit-exact reference model and its cases, the RTL of both levels at full size, the testbench with
its ten runs, the constraints of both levels in the modes func, bist and shift, synthesis, the placed partition and
top on the designed floorplan, and the partition routed, filled and signed off.

Open, each also in `signoff/pending` with its figure:

- The top does not route. Three floorplans were tried: the first (bank strips in the hub) left a global-route
  overflow of 112,090 over the bank strips; concentrating the partition pins at the pin corner and opening TopMetal1
  over the partitions moved it (run top_route-2); moving the banks to the hub's far edges brought it to 22,769, 3.7%
  of the die (run top_route-3). What is left sits in the 40 um channels where the pin corners meet: 526 nets on about
  183 tracks between u_part1 and u_part2, and 388 on about 190 between u_part1 and u_part0. With 457 signal pins a
  partition and channels held to 40 um, the corner partition cannot escape; the partition interface or the channel
  limit needs a review decision.
- The top's static drop estimate is 2.21% (VDD) and 1.81% (VSS) against its 1.0% share, and it assumed 25 mW a
  partition where the partition's own run measured 40.3 mW.
- Without a routed top there is no top sign-off, no merged final GDS and no hand-off views; `make gds lef lib netlist
  spef sdc` stop with a message.
- Not run yet: the scan shift simulation through every chain, the four-state netlist simulation, flat timing across
  the hierarchy, the scaled sum of both levels' drops, and the TopMetal2 spacing measure on a final GDS.
- Both levels are over their planned cell counts (table above): the reorder and reversal buffers of the partition
  and the bank BIST engines, return queues and collision queues of the top are the main contributors.
- Six mutants survive: the packer's empty flag, the run clock gate's reset term, a BIST read enable stuck high on one
  64-word macro, the partition's beta boundary load step, the iteration statistics capture while frozen, and an
  unreset BIST read flag. The bench's owner found no port-visible effect for any of them; they are listed, not
  proved equivalent.
- A core reset during BIST drops BIST_EN while a macro port may be active, which the two-port SRAM model flags; the
  specification does not yet say what such a reset guarantees, and the bench does not run it.
- A collision depth of 2 never advances with this interleaver (three requests of one step reach one bank), so the
  usable range is 3 to 8; the RTL refuses a smaller depth at elaboration.
- The code decodes to low error rates only from about 3 dB Eb/N0 (reference model, 50 frames a point), which is the
  pair-wise interleaver with this rate-1 inner code, not the decoder.
- The RTL is not frozen yet.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the RTL (lock, design description, testbench, coverage and mutants), the partition's
synthesis and placement with its constraint and floorplan checks, the equivalence of the placed netlist to the RTL, the
early sign-off of the constraints of both levels, the floorplan check of the top, and the extrinsic memory's unit
testbench. Other targets: `make model` (the ordering models, outside CI), `make place-top`, `make route-part`,
`make signoff` (every level to GDS and the full sign-off), and the hand-off views `make gds lef lib netlist spef sdc`.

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
