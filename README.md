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
four partitions along both legs and the eight banks in the hub.

**Status: not signed off.** FIGURES_COMMIT

## Targets and measured results

TARGETS_TABLE

## Open items

OPEN_ITEMS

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
