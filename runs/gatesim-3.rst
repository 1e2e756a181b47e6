gatesim-3: scan shift and reset on the netlists of the revised floorplan
========================================================================

The gate-level runs of gatesim-2 were repeated with ``make gatesim`` (four threads, commit d67ed4c) on the
routed netlists of the narrowed partition and the revised L: the partition's ECO layout (``eco/6_1_fill.v``,
the layout of record part-signoff-4, sha256 877ba634...) and the top's ECO layout (``eco/6_final.v``, the
layout of record top_signoff-3, sha256 21b61f35...) with the partition netlist in all four instances. The
set took 86 s.

==========  =====================================================================  ======
Run         Result                                                                 Result
==========  =====================================================================  ======
scan part   chains 0 and 1 of 2,064 flip-flops each shift their traced length      PASS
            plus 128 bits; the three macros' MEN and BIST_MEN low on all 2,192
            shift edges
scan top    chains 0 to 6 of 2,817 and chain 7 of 2,810 (u_part3 chain 1, 332      PASS
            clk, a lockup latch, 81 ring_clk, a lockup latch, 333 clk); 6,017
            of 6,190 flip-flops on chains, the other 173 are spares; every
            bank's enables low in shift
reset part  9 control outputs known from 0.1 ns of the reset and 0 after it        PASS
reset top   llr_tready, dec_tvalid and ring_out_valid known from 0.2 ns,           PASS
            llr_tready first high at 4,505.5 ns after bank clearing
bad cases   8 damaged netlists (a chain cut short, a missing lockup latch,         PASS
            a floating driver, an SRAM enable active in shift, and others),
            each failing as it must
==========  =====================================================================  ======

Capture cycles are not simulated, and the runs are in the four-state simulator only.
