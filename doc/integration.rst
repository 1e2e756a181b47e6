Sandbar-SCCC integration notes
==============================

The block is hardened as one top, ``sccc_top``, that contains four placements of one hardened partition, ``sccc_part``. It
is delivered as a filled, merged GDS with its LEF abstract, Liberty timing model, netlist, SPEF and SDC. The top is an L whose
notch is left for the demodulator.

Clocks
------

===========  ==========  ==================================================================
clock        period      use
===========  ==========  ==================================================================
clk          8.333 ns    core, all partitions, banks, func and bist modes
clk          50 ns       scan shift mode
ring_clk     50 ns       ring node and its synchronizers, asynchronous to clk
===========  ==========  ==================================================================

Uncertainty is 0.25 ns setup and 0.05 ns hold on every clock in every mode. The crossings between ring_clk and clk go through
two-flop synchronizers and are constrained with a maximum delay of one core period. No other path crosses the two clocks.

Resets
------

``rst_n`` and ``ring_rst_n`` assert asynchronously and are synchronized on release inside the block. Each must be held for the
minimum length given in the specification (section Resets), alone or together. Either may be applied alone at any time. After rst_n the block clears its
eight banks for 512 core cycles before llr_tready rises. A ring read of BIST or STATUS is the way to see that the core is up,
since the node answers status 1 while the core is in reset.

Modes and case analysis
-----------------------

=======  ==========  =========  =================================
mode     test_mode   scan_en    notes
=======  ==========  =========  =================================
func     0           0          BIST off
bist     0           0          BIST enables on, core clock
shift    1           1          reset synchronizers bypassed
=======  ==========  =========  =================================

test_mode is a static case analysis value in every mode. scan_en is 0 in func and bist and 1 in shift.

Port budgets
------------

=========================================  ==========  ==========
ports                                      clock       budget
=========================================  ==========  ==========
llr_tdata, llr_tvalid, llr_tlast (input)   clk         3.3 ns
llr_tready, dec_tdata, dec_tvalid,         clk         3.75 ns
dec_tlast (output)
dec_tready (input)                         clk         3.75 ns
ring_in_valid, ring_in_data (input)        ring_clk    25 ns
ring_out_valid, ring_out_data (output)     ring_clk    25 ns
=========================================  ==========  ==========

The budgets apply in func and bist. The LLR inputs assume the abutting demodulator. Every port is registered next to its pin.

Physical view
-------------

LLR pins are on the notch's vertical edge, 0.3 um inside it, and decision and ring pins on the long leg's outer edge. The notch
is free on every layer, fill included, and may be used by the demodulator, whose layout must bring the chip's density there.
The abstract blocks Metal1 to TopMetal1 over the L and leaves the notch and TopMetal2 open. The top routes up to TopMetal1 and leaves TopMetal2 to the chip grid. The chip grid taps into
the top's power ring along the outer edges six times per rail, at the positions given in the top's pin view, and those taps
are the sources of the IR-drop analysis; they stand in the top's sign-off configuration. The static drop inside the block is
planned at 1.6% per rail at the power of continuous decoding, and the last runs measured 1.72% (the README lists it as open).
Global density of TopMetal1 and TopMetal2 is left to the chip: the top fills TopMetal1 over the partitions, and TopMetal2
holds no shape. Keep 5 um between TopMetal2 lines wider than 5 um where they run side by side for over 50 um, straps included.

Scan
----

The top has 8 chains, each carrying one partition chain, with scan_in and scan_out on the top's ports. Shift runs at 20 MHz.
Spare cells are tied off and are not in the chains.

Register ring
-------------

The node number is the parameter ``RING_NODE`` (default 4'h1). Packets for other nodes pass with a fixed latency, and the node
handles one packet at a time. Ring packets and registers are specified in the interface description.
