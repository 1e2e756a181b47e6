gatesim-2: SRAM enables in scan shift on the routed netlists
=============================================================

Every SRAM wrapper now holds MEN and BIST_MEN of its macro low while
test_enable (scan_en or test_mode) is high, since commit b62bc54. This record
repeats the gate-level runs of gatesim-1 on the routed netlists of that RTL.
The scan runs of both levels now also check that no macro enable is high or
unknown during the shift. The runs used the scripts of commit de2ea13 and
``make gatesim-scan-part gatesim-scan-top gatesim-reset-part gatesim-reset-top
gatesim-bad`` with ``TOOL_THREADS=2``.

==========  ===================================================================
Level       Netlist
==========  ===================================================================
partition   ECO layout of the partition (``eco/6_1_fill.v`` in the partition
            flow's results), routed and filled after its ECO round
top         routed and filled top (``base/6_final.v`` in the top flow's
            results), with the partition netlist above in all four partition
            instances
==========  ===================================================================

The partition's ECO results were written again while the runs of this record
were being prepared. The record's runs were therefore repeated once more on
netlists whose checksums matched before and after the whole set.

Scan shift
----------

The method is that of gatesim-1. Test mode and scan enable are held high, a
reset pulse comes first, the clocks run at 50 ns, and every chain receives its
traced length plus 128 bits.

=======  =====================================================  ======  ======
Chain    Content, scan input first                              Length  Result
=======  =====================================================  ======  ======
part 0   clk 1939                                               1939    PASS
part 1   clk 1938                                               1938    PASS
top 0    u_part0 chain 0, clk 709                               2648    PASS
top 1    u_part0 chain 1, clk 709                               2647    PASS
top 2    u_part1 chain 0, clk 709                               2648    PASS
top 3    u_part1 chain 1, clk 709                               2647    PASS
top 4    u_part2 chain 0, clk 709                               2648    PASS
top 5    u_part2 chain 1, clk 709                               2647    PASS
top 6    u_part3 chain 0, clk 709                               2648    PASS
top 7    u_part3 chain 1, clk 314, lockup latch, ring_clk 81,   2647    PASS
         lockup latch, clk 314
=======  =====================================================  ======  ======

The lengths are those of gatesim-1. The trace found 3,877 of the partition's
3,940 flip-flops on its two chains and 5,672 of the top's 5,826 on its eight.
The remaining 63 and 154 are spare flip-flops (``spare_*``) with a tied clock.
The routed top holds 18 spare flip-flops more than the clock-tree trial of
gatesim-1.

SRAM enables in shift
---------------------

The script finds every instance of the three macro modules in the netlist,
and at the top also inside each ``sccc_part`` instance. The testbench watches
A_MEN and A_BIST_MEN of every macro, and B_MEN and B_BIST_MEN of the two-port
macros, at every rising edge of the clock pin of the same port (A_CLK,
A_BIST_CLK, B_CLK, B_BIST_CLK). Only edges between the first and the last
shift cycle count, with scan_en and test_mode high, so the reset pulse is not
checked. A pin that is 1, X or Z at such an edge is a violation. A pin fails on
any violation, and also when its clock pin did not see exactly as many edges as
the tester clock had in the shift. The run then ends with a FAIL line that
names the macro and the pin.

=========  ===================================  ===========  ==============  ==========  ======
Level      Macros                               Enable pins  Edges each pin  Violations  Result
=========  ===================================  ===========  ==============  ==========  ======
partition  2 of 64x64, 1 of 256x64              6            2,067           0           PASS
top        8 two-port 512x16, 12 in the four    56           2,776           0           PASS
           partitions
=========  ===================================  ===========  ==============  ==========  ======

::

    sram: 20 macros, 56 enable pins checked in shift
    gatesim sram: u_ext_memory.g_bank[3].u_bank.u_array_b.u_macro B_MEN PASS low on 2776 of 2776 shift edges
    gatesim sram: u_part3.u_llr_mem.u_macro A_MEN PASS low on 2776 of 2776 shift edges

In the partition netlist the gate of every enable takes a NOR of scan_en and
test_mode, as the wrappers ask. The two alpha macros share one A_MEN net.

Reset
-----

Both levels pass as in gatesim-1. Every control output was known from 0.1 ns
at the partition and 0.2 ns at the top. At the top, llr_tready first rose at
4,505.527 ns, at the 517th rising clk edge after release, as before.

=========  ==========================================================  ===================  ======
Level      Control outputs                                             Cycles checked       Result
=========  ==========================================================  ===================  ======
partition  llrw_ready, inr_valid, inw_valid, otr_valid, otw_valid,     400 of clk           PASS
           nii_valid, hd_valid, fc_stat_valid, cfg_rvalid
top        llr_tready, dec_tvalid, ring_out_valid                      1000 of clk, 160 of  PASS
                                                                       ring_clk
=========  ==========================================================  ===================  ======

Bad inputs
----------

Cases 0 to 6 are those of gatesim-1 on the new netlists, and the damage script
picked other registers where the netlist changed. Case 7 is new. Its damaged
partition netlist gives the A_MEN pin of the 256x64 macro (u_llr_mem) a copy
of the o21ai gate that drives it, with the test enable input B1 tied high,
its level in functional mode, followed by the inverter of the original path.
The macro then sees its enable without the gating.

====  ==========  =========================================  ======================================================
Case  Check       Damage                                     Failure seen
====  ==========  =========================================  ======================================================
0     scan part   one flip-flop of chain 0 bypassed          trace: scan flip-flop u_inner.gamma_fwd[71] lies on no
                                                             chain
1     scan part   the same, lengths of the intact netlist    chain 0 FAIL length 1939 traced, shifts as 1938
2     scan part   one flip-flop of chain 1 held in reset     chain 1 FAIL, no shift length repeats the input
3     reset part  D of the hd_valid register floats          hd_valid is x at 213.517 ns
4     scan top    one top flip-flop of chain 3 bypassed,     chain 3 FAIL length 2647 traced, shifts as 2646
                  lengths of the intact netlist
5     scan top    the lockup latch before the last clk       trace: chain 7 changes from ring_clk to clk without a
                  segment of chain 7 bypassed                lockup latch
6     reset top   D of the dec_tvalid register floats        dec_tvalid is x at 221.851 ns
7     scan part   test enable gating of u_llr_mem A_MEN      SRAM u_llr_mem.u_macro A_MEN not idle in shift: 1120
                  removed                                    high, 496 unknown
====  ==========  =========================================  ======================================================

::

    gatesim sram: u_llr_mem.u_macro A_MEN FAIL 1120 high, 496 unknown on 2067 macro clock edges of 2067 shift edges, first at 725.000 ns
    scan: FAIL SRAM u_llr_mem.u_macro A_MEN not idle in shift: 1120 high, 496 unknown on 2067 macro clock edges of 2067 shift edges, first at 725.000 ns

In case 7 both chains still shift correctly and the other five enable pins
stay low, so only the idle check catches it.

Findings
--------

The finding of gatesim-1 is resolved at gate level. No macro enable of either
routed netlist is high or unknown on any edge of the shift. Before the change
the enables and BIST_EN of the top's banks followed the shifted pattern.

===============================  =============================  =============================
Observation                      gatesim-1 (old RTL, top CTS)   gatesim-2 (routed netlists)
===============================  =============================  =============================
bank enables in one top shift    1,963 accesses flagged by the  every MEN and BIST_MEN low on
                                 bench's two-port model         2,776 edges
partition macros in shift        enables not held               every MEN and BIST_MEN low on
                                                                2,067 edges
===============================  =============================  =============================

Run times and what was not run
------------------------------

With 2 threads the five targets took 5 s (scan part, simulation 1 s), 10 s
(scan top, simulation 2 s), 1 s and 2 s (reset), and 63 s for the eight bad
cases.

Not run:

- capture cycles, and the idle check in capture or in the reset runs
- the other macro inputs in shift (BIST_EN, WEN, REN, addresses and data), which
  the kit's model ignores while both enables are low
- the scan runs with the bench's checked model of the two-port macro, since
  they still use the kit's model as in gatesim-1
- a damaged top netlist for the idle check, because the bad case covers the
  partition only
- the top's sign-off, which was running during these runs

Verilator linted the partition scan testbench with its netlist and the kit's
models without error. A Verilator build of it (``--binary --timing``) took 5
minutes and ran, but both chains failed there, with no shift length repeating
the input, while all six enable pins were reported low. The same testbench
passes in the simulator of the targets. The cause was not looked into.
