eco1-1: metal-only ECO 1 on release 1.1's layouts
==================================================

ECO 1 changes the reset values of CTRL, ID and the partition version (ECO 1, section The edits) in the metal and via layers of
release 1.1's routed, filled databases. These runs were made on a working build whose release 1.1 layouts are those of
the clean run release-2 (commit 9d52fba, same flow files), at four threads. The final form of the script and the
edits is that of commit 22197d6, and later commits change only the script's comments and its last message; record
release-3 has the runs from a clean clone.

Routing the edit
----------------

The first script destroyed the wires of every net whose pins changed and wrapped the edit in an incremental global
route, as the flow's own ECO round does. On the partition (2 spare multiplexers, 7 nets touched) the router left the
multiplexers' A0 and X and the driver of the address-4 decode unconnected after 17 rounds:

::

    violation type: Open   srcs: net:_10320_   bbox = ( 208.8720, 655.6000 ) ... on Layer Metal1
    violation type: Open   srcs: net:eco1_cfg_rdata16_d   bbox = ( 206.7630, 655.7380 ) ... on Layer Metal1
    5 violations are left after 17 rounds; this layout does not close.

The spare multiplexer stands under vertical Metal2 wires on nearly every track of its pins. Destroying, in addition, the
wires of the nets at or near the open pins made it far worse, and a full global route in place of the incremental one
left the same five opens:

=======================================================  ===================================================
variant                                                  violations left
=======================================================  ===================================================
touched nets' wires destroyed, incremental route         5 opens, at both multiplexers and the decode's driver
the same, 27 nets touching the pins, decap remade        1,967
the same, and the 73 nets within 1 um of the pins        4,028
the same, and the 145 nets within 3 um of the pins       7,864
then the nets near the markers, in a second round        72,076 to 134,677
touched nets' wires destroyed, full global route         5 opens
touched nets' wires kept, plain global route             0
=======================================================  ===================================================

With the old wires kept, the router reuses what still serves, lays the rest and moves other nets only to make way. The
partition routed with no violation in 25 s. At the top the same routing stopped at once, because the spare tie nets kept
their stubs on the inputs that left them:

::

    No access point for spare_172_4/A0 (sg13g2_mux2_1). 2 pins have none ... Fixed metal, fill, blockages,
    neighbours or the die's edge shut them in.

The next multiplexer (spare_17_4) failed the same way. With the tie nets' wires destroyed (``ECO_TIE_WIRES=redo``) the
top routed with no violation and the nearest multiplexer. The partition keeps its tie nets' wires, with which it routed.
Both ECO databases were rebuilt from the committed scripts, and their DEFs equal those of the runs signed off, byte for
byte.

Spares and nets
---------------

=========  ===========  ==================  =====================================================================
level      cell         distance (um)       use
=========  ===========  ==================  =====================================================================
partition  spare_0_4    50.8 from bit 16    mux2: request_addr == 4 ? 0 : old cone of u_bist.cfg_rdata[16]
partition  spare_11_4   47.0 from bit 17    mux2: request_addr == 4 ? 1 : old cone of u_bist.cfg_rdata[17]
top        spare_182_1  44.7 from bit 0     nand2: select, low for a taken request of address 0
top        spare_16_4   53.6 from bit 0     mux2: select ? old cone : 0, u_regfile.rsp_rdata[0]
top        spare_172_4  39.4 from bit 1     mux2: select ? old cone : request, u_regfile.rsp_rdata[1]
top        _21991_      9.1                 inverter of min_iter[0], moved from Q to D (reset 1 to 0)
top        _23130_      9.1                 inverter of min_iter[1], moved from D to Q (reset 0 to 1)
top        _23144_      6.1                 inverter of threshold[3], moved from D to Q
top        _23146_      18.3                inverter of threshold[4], moved from D to Q
top        _39708_      10.1                inverter of early_en, moved from D to Q
=========  ===========  ==================  =====================================================================

The partition's edit touched 7 nets and the router moved 228 more, 235 rerouted in all (sign-off's frozen figure). The
top's touched 25 nets, removed 5 that were left without pins (the old D nets of the moved inverters and min_iter[0]'s
inverted output), and rerouted 35 in all. Listing every metal and via layer under ``layers`` showed where the changes
lie:

=========  ======  ====  ======  ====  ======  ====  ======  ====  ======  ==================
level      Metal1  Via1  Metal2  Via2  Metal3  Via3  Metal4  Via4  Metal5  TopVia1 and above
=========  ======  ====  ======  ====  ======  ====  ======  ====  ======  ==================
partition  152     152   223     183   191     75    78      9     14      0
top        17      17    35      29    30      6     7       1     2       0
=========  ======  ====  ======  ====  ======  ====  ======  ====  ======  ==================

The counts are changed shapes (wires and vias), each via counted on the layers it joins.

Sign-off checks on the way
--------------------------

The partition's ECO configuration at first named the metal and via layers that the ECO may change under ``layers``. Sign-off holds the layers named there unchanged, so the frozen check failed on all nine. The
configurations now name TopVia1 to TopMetal2, which the ECO leaves alone, and base_layers holds everything below Metal1.

The first whole run of sccc_part-eco1 failed coverage and mutants alone: the partition register bench printed its own
pass line, not ``BENCH PASS``. With that line added, coverage, bench and mutants passed in a run of their own
(lines 99.7 %, branches 99.2 %, mutants 93.3 % and 90.0 % in control; the survivors are release 1.1's).

Timing of the partition in that run, against release-2:

=========  =========  =========  ========  ================
run        setup      hold       power     wire length
=========  =========  =========  ========  ================
release-2  +0.708 ns  +0.131 ns  41.75 mW  1,757,420 um
eco1       +0.707 ns  +0.131 ns  41.75 mW  1,758,310 um
=========  =========  =========  ========  ================

Sign-off runs in the patched copy (``build/eco/src``) of the project, where the RTL, the bench and the model are release
1.2's. There it finds no lock to compare, and reads lock N/A; ``make eco-src`` fails if the copy's limits differ from the
checkout's, which sign-off compares with the lock.

Checks of the scripts
---------------------

``eco_spares.tcl`` fails when a cell differs from the start database: an edit list that moves spare_0_4 by one site
stopped with ``eco: cells differ from the start database (1 changed, 74951 against 74951)``. It fails as well when the
router leaves a violation, as the runs with the wires destroyed first did, and writes the database it could not close.
``make eco-src`` compares the copy's limits with the checkout's: with a line added to a copy of the top's limits it
stopped with ``eco: ... sccc_top.limits.toml differs from the checkout's``. The spares target fails on a table of used
spares that names a cell the layout lacks and on one that lists no spare (``make targets-bad``).
