gatesim-1: scan shift and four-state reset on the layout netlists
=================================================================

The layout netlists were simulated at gate level with the kit's cell models,
specify blocks off. Two checks ran at each level. The scan check traces every
chain in the netlist from scan_out back to scan_in and then shifts a
pseudo-random pattern through all chains at once. The reset check starts the
design from X, holds the resets for the minimum length and watches the
control outputs with the inputs idle. The targets are in ``scripts/gatesim/gatesim.mk``,
and the runs below used the scripts of commit d0eb0f7.

==========  ===================================================================
Level       Netlist
==========  ===================================================================
partition   ECO layout of the partition (``eco/6_1_fill.v`` in the partition
            flow's results), routed and filled
top         clock-tree database of top trial t240 (``4_cts``), written to
            Verilog by ``make gatesim-netlist-top``, with the partition
            netlist above in all four partition instances
==========  ===================================================================

The routed top (``6_final.v``) did not exist yet, so the top checks must be
repeated on it with ``TOP_GATE_NETLIST``.

Scan shift
----------

Test mode and scan enable are held high. A reset pulse comes first, since the
reset pin drives every register's reset in test mode, and the clocks run at the
shift period of the constraints (50 ns). Both top clocks come from one source
in phase, as a tester drives them. Each chain receives its traced length plus
128 bits, and its output must repeat the input after exactly the traced number
of flip-flops with no X in any compared bit.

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

The trace found 3,877 of the partition's 3,940 flip-flops on its two chains
and 5,672 of the top's 5,808 on its eight. The remaining 63 and 136 are the
spare flip-flops, whose clock is tied. No scan flip-flop lies on no chain or
on two, every scan enable comes from scan_en, and no chain inverts.

The lockup latches add no cycle. Each is transparent while its launching clock
is low and holds the bit through the high phase, so with both clocks in phase
the next register takes the bit one cycle after the register before the latch
launched it. Chain 7 shifted as exactly 2,647 cycles, which confirms this.

::

    trace: chain 7: 2647 cycles, non-inverting: u_part3 chain 1 1938 | clk 314 | latch on clk | ring_clk 81 | latch on ring_clk | clk 314
    gatesim scan: chain 7 PASS length 2647, 129 bits compared

Reset
-----

Both levels start from X with no randomization, and the resets are held for
200 ns, the minimum length of the specification (4 ring_clk periods), then
released between clock edges. clk runs at 120 MHz and ring_clk at 20 MHz. Every
input is idle (valids low, data 0, test_mode and scan_en low, fc_run high and
fc_adv low at the partition, dec_tready high at the top). Samples are taken at
every falling edge of an output's own clock, starting after the first rising
edge at the partition, whose reset comes already synchronized, and after the
third at the top (two synchronizer stages and the output register). A control
output must be 0 or 1 at every sample. A data output may be X only while its
valid is low, and it must be known in any cycle where its valid is high.

=========  ==========================================================  ===================  ======
Level      Control outputs                                             Cycles checked       Result
=========  ==========================================================  ===================  ======
partition  llrw_ready, inr_valid, inw_valid, otr_valid, otw_valid,     400 of clk           PASS
           nii_valid, hd_valid, fc_stat_valid, cfg_rvalid
top        llr_tready, dec_tvalid, ring_out_valid                      1000 of clk, 160 of  PASS
                                                                       ring_clk
=========  ==========================================================  ===================  ======

Every control output was known from 0.1 ns at the partition and 0.2 ns at the
top, that is from the asynchronous reset through the registers' 0.1 ns output
delay. At the top, llr_tready first rose at the 517th rising clk edge after
release, of which 512 are the bank clearing. No valid rose, so no data output
was judged. scan_out stays X in functional mode on partition chains 0 and 1
and top chains 1 and 3, because those chains end on registers without a reset.

Bad inputs
----------

``make gatesim-bad`` writes damaged copies of both netlists and passes only
when each check fails on its case for the expected reason.

====  ==========  =========================================  ======================================================
Case  Check       Damage                                     Failure seen
====  ==========  =========================================  ======================================================
0     scan part   one flip-flop of chain 0 bypassed          trace: scan flip-flop u_llr.bwd_word[45] lies on no
                                                             chain
1     scan part   the same, lengths of the intact netlist    chain 0 FAIL length 1939 traced, shifts as 1938
2     scan part   one flip-flop of chain 1 held in reset     chain 1 FAIL, no shift length repeats the input
3     reset part  D of the hd_valid register floats          hd_valid is x at 213.517 ns
4     scan top    one top flip-flop of chain 3 bypassed,     chain 3 FAIL length 2647 traced, shifts as 2646
                  lengths of the intact netlist
5     scan top    the lockup latch before the last clk       trace: chain 7 changes from ring_clk to clk without a
                  segment of chain 7 bypassed                lockup latch
6     reset top   D of the dec_tvalid register floats        dec_tvalid is x at 221.851 ns
====  ==========  =========================================  ======================================================

Case 5 shows that a missing lockup latch is found by the trace alone. With
zero-delay cells and both clocks in phase the shift still passes without it.

A floating reset pin on the register behind each of the nine partition control
outputs was tried first and was not seen. The partition's gated clocks run
during reset, so every such register loads a known 0 in the first cycle, and
idle inputs keep it there. The reset check therefore finds an X that reaches a
control output from its data, not a missing reset on a register whose input is
known during reset.

Findings
--------

No chain is broken and no control output is X after reset.

In shift the enables and BIST_EN of the top's eight bank macros come from scan
flip-flops and follow the shifted pattern, because nothing holds them
while scan_en is high. The bench's model of the two-port macro flagged 1,963
accesses next to a BIST_EN change in one shift of 2,776 cycles, spread over all
eight banks. The chains still shifted correctly. The scan runs therefore use the
kit's model of that macro, which has no such check. The RTL holds the
partition's macros in shift no more than the top's.

Run times and what was not run
------------------------------

With 4 threads, scan took 4 s at the partition and 7 s at the top, reset 1 s
and 2 s, and the seven bad cases 40 s. The cell models are a run-time copy of
the kit's with 0.1 ns on every register output, so no register can take a
neighbour's new value through a deeper clock branch. Both scan runs also passed
with the unchanged models in this simulator.

Not run: the routed top, capture cycles and any pattern through the scan
outputs of a functional state, the reset check with traffic, and the
testbenches in Verilator, which cannot take the kit's primitive-based cell
models. Verilator parsed the testbench sources with the RTL, short of the kit
modules it cannot read.
