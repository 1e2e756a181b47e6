Sandbar-SCCC integration notes
==============================

.. include:: integration_figures.rst

``sccc_top`` is the SCCC decoder of the telemetry receiver, hardened on IHP SG13G2 as one L-shaped block around the
demodulator. It contains four placements of one hardened partition, ``sccc_part``, and the hub with the eight extrinsic
banks. The block is delivered as a filled, merged GDS with its LEF abstract, a Liberty timing model at the slow, typical and
fast corners, the routed netlist, the extracted SPEF and the constraints of each mode at each corner (``make views``). Its state against every target
is given in the hand-off checklist, and its ports, packets and registers in the interface description.

The tables marked as generated are written from the runs by the scripts in ``scripts/handoff``, which also fill in the
figures of the text. The figures below come from |figure-source|.

Outline
-------

The block is a rectangle less its upper right corner. This notch takes 40 % of the width and half of the height and belongs
to the demodulator, which abuts the block along the notch's two edges. The notch holds no shape of the block on any layer,
fill included. The abstract blocks Metal1 to TopMetal1 over the L and leaves TopMetal2 open over the whole rectangle.

Inside the L, two partitions (``u_part0`` and ``u_part1``, mirrored) stand side by side along the top edge of the vertical
leg, and two (``u_part2`` and ``u_part3``) along the bottom edge at the far end of the horizontal leg. The hub block with
the eight banks fills the outer, lower left corner. The rest of the hub's logic is placed in the band between the two rows
of partitions and in the strip under the notch.

The outline table is generated from the abstract.

.. include:: integration_outline.rst

Pins
----

Every signal pin lies on the outline. The LLR stream enters on the notch's edges near its inner corner, next to the
demodulator, and the decision stream and the register ring use the bottom edge, which is the outer edge of the long leg.
Every port is registered next to its pin inside the block. The pin table is generated from the abstract.

.. include:: integration_pins.rst

Clocks and modes
----------------

======  =========  =========  =========  =======  ==============================
mode    clk        ring_clk   test_mode  scan_en  use
======  =========  =========  =========  =======  ==============================
func    8.333 ns   50 ns      0          0        decoding
bist    8.333 ns   50 ns      0          0        memory BIST at the core clock
shift   50 ns      50 ns      1          1        scan shift
======  =========  =========  =========  =======  ==============================

``clk`` clocks every register and macro of the hub and the clock pins of the four partitions. ``ring_clk`` is asynchronous
to it and clocks only the ring node and its synchronizers. The uncertainty is 0.25 ns for setup and 0.05 ns for hold on
both clocks in every mode, and cell and wire delays are derated by 5 % early and late. test_mode and scan_en are constants
in each mode.

The ring node and the register file exchange a four-phase request and acknowledge through two-flop synchronizers, and
their data load only while both flags are low. Every path between the two clocks is therefore bounded by a maximum delay of
one core period (8.333 ns) and has no hold check. No other path crosses between them.

Port budgets
------------

The budgets are the delays outside the block, in ns from the clock edge. They count from the mean arrival of the clock at
the block's port registers, which is |clk-arrival| after the ``clk`` pin, and |ring-arrival| after the ``ring_clk`` pin.
The delivered SDC of each mode and corner gives every budget against the register nearest that mean (``-reference_pin``),
with propagated clocks, as sign-off times it.
The Liberty model gives the arcs from the pins themselves.

=====================================  ========  ==========  ==========  =============
ports                                  clock     func, bist  shift       minimum
=====================================  ========  ==========  ==========  =============
llr_tdata, llr_tvalid, llr_tlast       clk       in 3.3      in 3.3      in 0.1
llr_tready                             clk       out 3.75    out 3.75    out 0
dec_tdata, dec_tvalid, dec_tlast       clk       out 3.75    out 3.75    out 0
dec_tready                             clk       in 3.75     in 3.75     in 0.1
ring_in_valid, ring_in_data            ring_clk  in 25       in 25       in 0.1
ring_out_valid, ring_out_data          ring_clk  out 25      out 25      out 0
test_mode, scan_en, scan_in            clk       in 4.17     in 25       in 0.1
scan_out                               clk       out 4.17    out 25      out 0
=====================================  ========  ==========  ==========  =============

The LLR budget assumes the abutting demodulator. The constraints drive every input from a ``sg13g2_buf_4`` and load the
outputs with 10 fF, the ring outputs with 20 fF. rst_n and ring_rst_n have a maximum delay of one core period from the pin and no hold check, because both are
released through synchronizers.

Resets
------

Both resets are active low. They assert asynchronously and are released on the second rising edge of their own clock, through
two-flop synchronizers (``rst_n`` on clk, ``ring_rst_n`` on ring_clk). In test_mode the synchronizers are bypassed and the
pins drive the resets directly. Each reset must be held low for at least 200 ns (4 ring_clk periods), alone or together with
the other. The binding case is a core reset during a ring request, because the core's out-of-reset flag must stay low long
enough for the ring node's synchronizer to see it.

A core reset alone clears frame control, the partitions, the queues, the register file (CTRL returns to its defaults, the
counters and status to 0), the LLR input and the packer. The frame in decode and any loaded frame are lost. The ring goes on
passing packets, and a packet for this node is answered with status 1, including a request that the reset meets while it
waits for the core. After the release the block clears all eight banks in 512 core cycles, and only then does llr_tready
rise. llr_tready and dec_tvalid are low during the reset and the clearing.

A ring reset alone clears the ring node, and decoding goes on. A packet in transit is lost, and a request already handed to
the core completes there while its answer is dropped. After the release the node takes a byte as a packet header only after
it has seen ring_in_valid low.

With both resets, each domain starts from reset. The core ignores a ring request until its request synchronizer has filled
and it has seen the request low. The specification (section Resets) derives the minimum length.

Power
-----

VDD and VSS enter on TopMetal1. The top's TopMetal1 straps are vertical, at the 100.32 um pitch and offset of the
partitions' own straps and 12 um wide, as are the partitions' strap pins, so they run across each partition on its supply
pins. A ring along the outer edges joins every strap end, and Metal5 and Metal3 straps carry the current sideways in the top's own area. The straps and the ring are the
supply pins of the abstract (table under Pins).

The chip grid feeds each rail at six taps on the ring, whose places come from a drop estimate on the placed top. The block's
drop analysis takes these taps as its only sources, so each tap must be connected. Further connections to the straps can
only lower the drop. The tap table is generated from the top's sign-off drop run.

.. include:: integration_power.rst

The static drop limit is 2 % per rail at 1.25 times the power of continuous decoding, with every SISO and bank busy. At the
measured power the levels share 1.6 %, 0.35 % in a partition and 1.25 % at the top. The partition's run solved
|part-drop| at |part-power|, and the top's run |top-drop| at |top-power|. The two added at 1.25 times the power give
|drop-sum|. Where the pending list under Known limitations holds a drop row, its figure stands in for these.

TopMetal2 belongs to the chip grid. The block draws no TopMetal2 shape and may be crossed by the chip's TopMetal2 anywhere
except where the chip needs the notch. Chip straps over the block must keep the kit's TM2.bR spacing of 5 um between lines
wider than 5 um that run side by side for over 50 um.

Fill and density
----------------

Each level carries metal fill on Metal1 to TopMetal1 and front-end fill on Activ. The top's metal fill covers the whole die
to 1 um inside its edge, the notch excepted. Decap cells stand in every gap of the free rows that the narrowest decap cell
fits, placed before detailed routing, and filler cells only in the narrower gaps of one to three sites. An ECO round takes
out the decap where it places a cell and puts the rest back before it routes. The hand-off checklist counts the fill shapes
and the decap cells of each final layout. A partition's fill aims at about 44 % on Metal1 to Metal5, 19 % on GatPoly (its
cells') and 31 % on TopMetal1, straps included, which are the figures the top needs over the L. The top's front-end fill
aims each 100 um tile at the kit's largest Activ share of an 800 um window (65 %), with Activ squares and no GatPoly where
the cells leave it short, since the L must average about 44 % Activ for 35 % over the rectangle. The kit's density rules
are judged by sign-off on the top's merged GDS, which holds the partitions' fill.

Because the notch is a fifth of the bounding rectangle and holds nothing, two kinds of rule are left to the chip. Windows
lying mostly over the notch are brought to density by the demodulator's layout (a window half over the notch needs only 50 %
on its L side), and the global TopMetal2 density by the chip grid. The density rules open in |figure-source| are
|density-open|.

Scan
----

The block has |top-chains|, each of which carries one partition chain (|part-chains| in each partition). test_mode at 1
selects test. It bypasses the reset synchronizers and holds every SRAM macro idle (MEN and BIST_MEN low), as does scan_en,
so shifting never accesses a macro. scan_en at 1 shifts, and both clocks run at 50 ns (20 MHz). Where a chain changes clock
it passes a lockup latch, and the block has |lockups|. Spare cells are on no chain.

The chain table is generated from the gate-level scan run.

.. include:: integration_scan.rst

The gate-level run shifts every chain at its traced length. Capture (test_mode 1, scan_en 0) is not one of the timed modes
and was not simulated, and no test patterns are delivered.

Memory BIST
-----------

BIST tests all 20 macros through their BIST ports: the eight banks of the hub on both ports, one engine per bank, and the
three macros of each partition. Every engine runs March C- in LFSR address order and compacts the read data into a 32-bit
signature (specification, section Memory BIST). The test is started and read over the ring, in mode bist.

====  ===================================================================================================
step  ring access
====  ===================================================================================================
1     Write 1 to BIST (0x02). The block stops taking LLR beats, lets the frame in decode leave the packer,
      then starts the bank engines and, over their cfg ports, the partitions' engines.
2     Read BIST until done ([1]) is set. busy ([0]) is set from the start, including the wait for the
      decoder and the packer to empty, until done. done is set when the bank clearing after the test has
      ended, one cycle before llr_tready rises.
3     fail ([2]) set means that a macro failed. PART offset 0 of partition p (0x20 + 4p) gives its own done
      and fail bits, and bits [3] to [5] name its failing macro.
4     For diagnosis, read the bank signatures (MISR, 0x10 to 0x17) and the partitions' signatures (PART
      offsets 1 to 3).
====  ===================================================================================================

A BIST start discards a partly received frame (one whose tlast has not been taken) and counts it in COUNTS. A frame whose
tlast was taken on beat 511 is decoded, and its decisions are sent, before the test starts. After the test the banks are
cleared, the LLR input expects beat 0 of a new frame and llr_tready rises again. CTRL and the counters keep their values. A
start while BIST runs is ignored. A partition's own BIST, started by a write of 1 to its PART offset 0, runs only while the
block is idle and is otherwise refused with status 3. Packets and register fields are given in the interface description
(sections Ring packets and Registers).

Spare cells
-----------

Each level carries clusters of spare cells for metal-only fixes, placed after global placement so that every flip-flop lies
within 120 um of a cluster, with at least 1.5 % of the level's final cell area in spare gates and flip-flops, their tie
cells not counted. A cluster holds one reset flip-flop (``sg13g2_dfrbpq_1``) and gates taken in turn from
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_buf_2``,
``sg13g2_nand3_1`` and ``sg13g2_o21ai_1`` until its share is reached, sized for 5 % more cell area after the spares (the
clock tree, repair and the ECO round added 4.7 % at the partition and 4.5 % at the top). Every input, the flip-flop's clock and reset included, is tied low through ``sg13g2_tielo`` cells, at most eight
inputs each, the outputs are open, and no spare is on a scan chain. The instances are
named ``spare_<cluster>_<n>`` and their tie cells ``spare_<cluster>_tie_<n>``. The partition has |part-spares|, and the
top |top-spares|.

An ECO that uses spares is a script on the routed database of the level. It takes the cluster nearest the logic to change,
moves the needed inputs from their tie net to the new drivers, connects the spare's output, and reroutes the changed nets, so
that only metal and via layers change. A spare flip-flop also needs its clock pin on a leaf net of the clock tree and its
reset pin on the reset net or tied high. A change inside the partition changes all four copies, because they are one block.
The changed level is then signed off again, and the top after a partition. No spare has been used so far.

Views
-----

======================  ========================================================  ===============================================
view                    compared with                                             not compared
======================  ========================================================  ===============================================
GDS, merged and filled  The layout database, the kit's DRC deck and LVS, all on   The kit's optional extra DRC rules, which a
                        this file. Each partition by its own run's DRC and LVS    block of this size leaves out.
                        on its GDS.
LEF abstract            Die, notch and every signal pin against the final DEF     Supply pins and antenna figures.
                        (``scripts/handoff/pin_table.py``).
Liberty, three corners  Nothing. Each corner is written in a session of its own   The sign-off timing of the layout.
                        from the final layout.
Netlist                 Proved equal to the synthesized netlist and to the RTL    Scan outputs and shift, which only the
                        with scan_en and the clock gates' test enables at 0,      gate-level scan run covers.
                        and simulated at gate level.
SPEF, slow and fast     Extracted by sign-off and used by its timing and by the   The typical corner, which is not delivered.
                        flat timing of the hierarchy.
SDC, each mode and      Sign-off's checks of the constraints against the          Capture in test mode, which no mode times.
corner                  specification's budgets and exceptions. Every port
                        budget, with its clock and reference pin, equals the
                        one that sign-off timed in that mode and corner
                        (``scripts/handoff/sdc_refs.py``).
======================  ========================================================  ===============================================

The top's sign-off times the partitions by their own Liberty views, an abstract, and takes their power from the same views,
so the top's power and drop are estimates. The flat timing of the whole hierarchy checks the views, and the clock insertion
of the partitions in the flat run must agree with their views within 0.02 ns. The testbench simulates the two-port banks on
the project's own model of the macro.

Revisions
---------

Release 1.4 is a new base-layer revision of release 1.3 that mends four faults found at the top's ports (design review T1
to T4): a partition's own BIST runs only in an idle block and no BIST changes the LLR halves or the parity, llr_tready is
low while a whole frame waits to start, COUNTS counts a short frame when its tlast is taken, and a partition's signatures
read 0 until done (interface description). Registers, ports, clocks, modes and port budgets are release 1.3's, and the ID
reads as release 1.2's. The partition keeps its outline of 1,063.52 x 1,028.16 um. The top's own netlist grew, so at the
same starting utilization its die is one row taller, 3,704.16 x 2,589.30 um. The notch keeps its 1,470.88 x 1,292.76 um
(49.9 % of the height) and the row lies below it, so the LLR pins on the notch's edge have moved up by 3.78 um, and the
supply taps on the top side by 3.78 um and on the left side by 1.89 um (tables under Outline, Pins and Power). Release 1.3 builds from commit 999fed5.

Release 1.3 is a new base-layer revision that lowers the power of continuous decoding by a fifth at both levels. Its RTL
holds ECO 1's change, so software reads its registers as release 1.2's, and its ports, clocks, modes and port budgets are
release 1.2's. Synthesis turns register enables into clock gates, whole units that hold for a mode run behind gates of their
own, and the queue entries load only on receipt (specification, section Power). Each level's outline follows its new
netlist at the same starting utilization, so the abstract differs from release 1.2's: the partition is 1,063.52 x 1,028.16
um, the top 3,704.16 x 2,585.52 um with the notch at half of the new height. The LLR pins on the notch's edges, clk and
rst_n have moved with it, as have the supply taps on the top side and the left side (tables under Outline, Pins and Power).
The decision, ring, scan and test pins keep the places of release 1.2. Release 1.2 builds from its commit, c1a1244.

Release 1.2 is ECO 1 of release 1.1. After a core reset CTRL now reads early_en 1, min_iter 2 and threshold 24, so that a
receiver that is never configured stops early by itself, ID reads 32'h5CCC_0002 and each partition's register 4 reads
version 16'h0002 (interface description, section Registers). No port, pin, register address or field changed, and the
LEF abstracts of the top and the partition are those of release 1.1, byte for byte (record release-3).

The change is made in the metal and via layers alone. Both levels were rerouted on release 1.1's routed, filled
databases, with spare cells and existing inverters reconnected, and no cell was added, removed, moved or resized.
Sign-off's frozen check holds the base layers, fill on them included, the pins, pin order, outline and clock tree, and
TopVia1 to TopMetal2, at both levels. A mask shop cuts Metal1 to Metal5 and Via1 to Via4 again, nine masks. The
partition's change reaches all four placements through its one GDS.

=========  ==============================================================  ===========================================
level      cells reconnected                                               spares left
=========  ==============================================================  ===========================================
partition  2 spare mux2 (the version bits of register 4), 47 and 51 um     1.56 % of cell area in 63 clusters, every
           from their flip-flops                                           flip-flop within 89.1 um of one
top        1 spare nand2 and 2 spare mux2 (ID bits 0 and 1), 39 to 54 um   2.86 % of cell area in 183 clusters, every
           from their flip-flops; the inverters of 5 CTRL flip-flops       flip-flop within 73.8 um of one
           moved between D and Q for the new reset values
=========  ==============================================================  ===========================================

Release 1.3 is a new base-layer revision. Its RTL, model and testbench hold ECO 1's change, so its registers read as
release 1.2's. Release 1.2 builds from its own commit, c1a1244, and release 1.1 from 9d52fba.

Known limitations
-----------------

Every target that the last runs missed stands in the pending list with its figure, and the table below is generated from it.
The hand-off checklist gives the state of every other target.

.. include:: integration_pending.rst
