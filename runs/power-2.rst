power-2: power recovery of release 1.3
======================================

Release 1.3 stops the clock of registers that hold. Each step was judged by a power estimate before the next one and by
sign-off's power check on the routed layout (typical corner, the bench's workload, as in record power-1). The runs below were
made in a working build folder at eight threads: a first pass with clock gating in synthesis alone on release 1.2's RTL, and
the working pass of the RTL of commit 440ee76 with the flow and constraints of commit 8a74642, whose layouts of both levels
went through sign-off. Record release-4 holds the clean run of release 1.3.

Steps
-----

==============================================  ===============================  =========================================
step                                            partition                        top's own cells (all, with partitions)
==============================================  ===============================  =========================================
release 1.2 (record power-1, sign-off)          41.75 mW                         80.41 mW (247.41 mW)
synthesis gates groups of 8 bits and more,      31.17 mW (estimate after the     not gated: 0 gates (see below)
release 1.2's RTL                               tree), 32.11 mW (sign-off)       76.40 mW (sign-off)
top synthesis times the reset ports; RTL gates  30.39 mW (sign-off)              58.65 mW (180.21 mW)
BIST and serializers, queue entries load on
receipt, data loads with its valid
goal                                            33.4 mW                          (198 mW)
==============================================  ===============================  =========================================

The estimate (``flow/common/power_estimate.tcl``) reads a stage's DEF with placement wires and the activity that sign-off's
power check simulated on the same netlist. On release 1.2's final partition it gave 41.56 mW against sign-off's 41.75 mW. The
step figures of sign-off after the first one come from runs of ``signoff run --only power`` on the routed partition of each
pass; the working pass's come from its full sign-off runs.

Before and after
----------------

By kind, summed from sign-off's instance table with ``scripts/power/breakdown.py``:

===========================  ==================  ==================  ==================  ==================
kind                         partition 1.2       partition 1.3       top's own 1.2       top's own 1.3
===========================  ==================  ==================  ==================  ==================
flip-flops                   18.83 mW (4,128)    10.59 mW (4,128)    35.77 mW (6,018)    18.84 mW (6,027)
clock gates                  0.01 mW (2)         0.83 mW (440)       0.01 mW (2)         1.96 mW (683)
clock tree                   6.76 mW (619)       3.26 mW (713)       15.30 mW (1,087)    8.68 mW (1,220)
other buffers and inverters  3.76 mW (8,280)     3.66 mW (5,999)     4.97 mW (9,591)     4.75 mW (9,399)
SRAMs                        9.02 mW (3)         9.02 mW (3)         22.48 mW (8)        22.46 mW (8)
other logic                  3.33 mW             3.02 mW             1.81 mW             1.90 mW
total                        41.75 mW            30.39 mW            80.41 mW            58.65 mW
===========================  ==================  ==================  ==================  ==================

The top's sign-off figure, with each partition at its own run's figure, fell from 247.41 to 180.21 mW (goal 198). The
partition is 27.2 % below release 1.2, the top 27.2 %.

===================================  ===========================  ===========================
figure                               partition 1.2 / 1.3          top 1.2 / 1.3
===================================  ===========================  ===========================
registers behind a synthesized or    0 / 3,279                    0 / 5,574
a unit's gate
synthesis cells                      23,105 / 16,891              25,708 / 23,964
cell area (sign-off)                 481,302 / 449,140 um2        648,281 / 655,740 um2
die                                  1.154 / 1.093 mm2            9.843 / 9.577 mm2
setup, hold (sign-off)               +0.707 / +0.551 ns,          +0.223 / +0.121 ns,
                                     +0.131 / +0.143 ns           +0.137 / +0.137 ns
drop VDD, VSS                        0.244 / 0.117 %,             0.826 / 0.585 %,
                                     0.182 / 0.114 %              1.179 / 0.839 %
spares                               1.57 / 1.53 % (62 clusters,  2.87 / 2.56 % (165 clusters,
                                     farthest flop 99.6 um)       farthest flop 80.2 um)
own-area utilization                 54.00 / 53.83 %              50.16 / 49.57 %
===================================  ===========================  ===========================

The registers counted behind gates are those whose clock passes a gate other than the run and step gates; 838 of the
partition's and 128 of the top's hang only on the run and step gates, which stay open in the workload. Each removed enable
multiplexer removed a cell, so the partition's outline at 54 % shrank by 56.7 um of height. The top's cell area grew a little,
since its queues took the logic that loads an entry only on receipt.

The partition's repair buffers fell from 3,047 to 2,551 named rebuffer, which serve fan-out (a mean fanout of 4.6 under the
library's limit of 8), and its hold buffers rose from 515 to 834: 257 feed scan inputs, 248 the LLR memory's data inputs and
187 the output ports. The clock tree has 713 buffers, 441 of them one below each synthesized gate among its registers, which
toggle only while the gate is open.

Clock gates
-----------

``make gate-report`` on the working pass, slow corner in func and bist (fast corner hold in brackets):

==============================  ======  =====  ==========  ============
gate                            levels  sinks  setup (ns)  hold (ns)
==============================  ======  =====  ==========  ============
u_bist.u_bist_gate              4       144    +0.547      (+0.253 at
                                                           the worst
                                                           gate)
u_step_gate                     5       1,027  +0.907
u_bound_sender_gate             4       18     +1.251
u_run_gate                      5       145    +1.297
u_cfg_sender_gate               3       7      +1.490
u_bound_receiver_gate           4       10     +1.740
==============================  ======  =====  ==========  ============

The partition's BIST gate, with four buffer levels below it, has the least enable slack, as design review P4 expects. Every
synthesized gate drives one buffer level. At the top the worst enable setup is +1.257 ns and hold +0.260 ns.

What failed on the way
----------------------

- At the top, synthesis gated nothing in the first pass: it keeps an enable as a multiplexer where it lies behind a clear
  with no plain timing, and the test bypass of the reset synchronizers, with the reset ports bound by a maximum delay,
  made that nearly every enable. With the bypass removed in a scratch copy, or the reset ports given an input delay, the
  same RTL gated 1,843 to 2,037 bits. Synthesis now reads the constraints in the mode ``synth``, where the reset ports are
  plain inputs (commit 8404d29). Layout and sign-off keep the bound.
- A tree built only on the clock and the wrappers' nets, with each synthesized gate driving its registers itself, had 327
  buffers instead of 684, but slews of 400 to 575 ps at the registers at the slow corner, against sign-off's 150 ps at the
  typical corner. The builder's own tree stays.
- The top's floorplan stopped (FLW-0404): the shorter partition row left 64.8 to 68.5 um for a bank pair's channel, under
  the 80 um the script asked for. The track budget needs 57 um at 70 % use, so the least channel is now 60 um.
- The partition's drop check failed on sources 2 um in from the ends of release 1.2's straps, which the shorter partition
  no longer has. The sources follow the straps of the new outline, as do the top's taps on its lower die.
- ``make clock-report`` failed when run before ``make views``, which writes the top's views that it reads; ``make signoff``
  runs them in that order.

Not checked here: the partition's survivors of sign-off's mutant draw are handled in the verification plan, and the
exceptions check of the top covers 3,422 endpoints against release 1.2's 3,378, which the whole-unit gates' enables and the
bank BIST's first-edge registers, both loading the core reset, account for by reading the RTL (not traced endpoint by
endpoint).
