Runs
====

Each run that decided something has a record beside these tables. The
partition's runs are recorded under their run name and its sign-off runs under
part-signoff-1 to -4. The top's are recorded as ``top_*.rst``, and the runs of
the project's own check scripts under the script's name.

Partition
---------

Runs of the partition flow (``sccc_part``), newest last. Timing is the slow
corner (1.08 V, 125 C) in mode func with 5% derates and 0.25 ns setup
uncertainty, on wires estimated from the placement and ideal clocks; bist
reads the same in every run. Area is the placed cell area reported by the
global placer, without the three macros (194,159 um2). The sign-* rows are
routed layouts judged by sign-off. Their timing is on extracted wires at every
corner, hold is the worst of all corners (the fast one), area is sign-off's
cell area without fill and decap, and DRC counts the kit deck's markers. The
sign-off records hold them as follows:

===============  ===============  ==============================================
Record           Rows             Runs
===============  ===============  ==============================================
part-signoff-1   sign-1 to -6     first routed layouts, run 4 for timing alone
part-signoff-2   sign-7, sign-8   pins at the corner, before and after the ECO
part-signoff-3   sign-9           pins along the edges, no top-layer fill
part-signoff-4   sign-10 to -12   revised floorplan, narrowed interface
part-signoff-5   sign-13, -14     12 um straps, decap; -14 is release-1
part-signoff-6   sign-15 to -17   decap in every gap, Metal3 fill; -17 is release-2
===============  ===============  ==============================================

=========  ==================  ========  ========  =========  ========  ===  ==========  =================================
Run        Stage reached       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)  Decided
=========  ==================  ========  ========  =========  ========  ===  ==========  =================================
stub-1     global placement    -0.26     -3.49     n/a        0.099     n/a  169,175     pins placed before the grid
part-1     global placement    0.00      0.00      -0.43      0.099     n/a  n/a         strap phase and partition width
part-2     detailed placement  -0.04     -0.06     -0.42      0.099     n/a  n/a         (stepping stone)
part-3     detailed placement  -0.47     -2.84     -0.33      0.099     n/a  447,529     alpha channel, part_id arrival
exp-h5     global placement    -0.34     -0.70     -0.36      0.099     n/a  447,843     see part-3
exp-ch80   global placement    -0.10     -0.36     -0.52      0.100     n/a  447,874     see part-3
exp-ch100  global placement    0.00      0.00      -0.47      0.099     n/a  447,322     see part-3
part-4     detailed placement  -0.16     -0.31     -0.43      0.099     n/a  448,003     placed flow
sign-1     GDS                 0.00      0.00      +0.079     n/a       13   451,417     metal fill, scan port buffers
sign-2     GDS                 0.00      0.00      -0.0001    n/a       0    452,869     repair margins at the slow corner
sign-3     GDS after ECO       0.00      0.00      +0.137     n/a       0    456,955     ECO round on sign-off parasitics
sign-4     GDS                 0.00      0.00      -0.00005   n/a       n/a  n/a         (timing only, for sign-5)
sign-5     GDS after ECO       0.00      0.00      +0.131     n/a       0    456,748     current flow
sign-6     GDS after ECO       0.00      0.00      +0.131     n/a       0    456,748     supply points at strap ends
sign-7     GDS                 0.00      0.00      -0.0001    n/a       0    459,328     pins at the corner, before ECO
sign-8     GDS after ECO       0.00      0.00      +0.133     n/a       0    459,328     pins at the corner; passes
sign-9     GDS after ECO       0.00      0.00      +0.121     n/a       2    456,427     pins along the edges, SRAMs idle in test, no top-layer fill
part-5     global route        0.00      0.00      +0.102     13 tr.    n/a  n/a         revised floorplan, 457 pins, sizing
part-6     GDS after ECO       0.00      0.00      +0.135     81 tr.    n/a  454,382     240 pins, tie cells, fill
sign-10    GDS after ECO       0.00      0.00      +0.112     n/a       41k  479,790     filler widths, tie net named after a port
sign-11    GDS after ECO       0.00      0.00      +0.106     n/a       0    480,916     unread input listed again
sign-12    GDS after ECO       0.00      0.00      +0.106     n/a       0    480,916     revised floorplan, narrowed; passes
sign-13    GDS after ECO       0.00      0.00      +0.100     n/a       0    479,651     12 um straps, decap; record figures
sign-14    GDS after ECO       0.00      0.00      +0.100     n/a       0    479,651     release-1; passes
sign-15    GDS after ECO       0.00      0.00      +0.131     n/a       3k   481,302     Metal3 fill bars over 5 um (M3Fil.a2)
sign-16    GDS after ECO       n/a       n/a       n/a        n/a       0    481,302     fill of 5 um at most, drc and lvs only
sign-17    GDS after ECO       0.00      0.00      +0.131     n/a       0    481,302     release-2; passes
eco1-1     metal-only ECO 1    0.00      0.00      +0.131     n/a       0    481,302     spares rerouted around kept wires
release-3  metal-only ECO 1    0.00      0.00      +0.131     n/a       0    481,302     release 1.2 (sccc_part-eco1); passes
release-4  GDS after ECO       0.00      0.00      +0.143     n/a       0    449,144     release 1.3, gated; passes, --release too
release-5  GDS after ECO       0.00      0.00      +0.142     n/a       0    447,208     release 1.4, 33.04 mW; passes
=========  ==================  ========  ========  =========  ========  ===  ==========  =================================

WNS, TNS and hold are read at global placement. Hold is before any hold
repair and before the clock tree; the worst hold paths end at the SRAMs'
address and BIST pins. stub-1 was a stand-in netlist used only to bring the
flow up, and its figures are the placer's own estimate.

Top
---

Runs of the top flow (``sccc_top``), newest last. Timing is the slow corner
in mode func (bist reads the same) on wires estimated from the placement, and
hold is the fast corner after the clock tree. Overflow is the global router's
total. Where two are given, the second is read after the repairs' reroutes.
For top_route-4 and top_route-5, timing is the flow's report on extracted
wires after routing (0.00 means no violating path), for top_route-5 after its
ECO round, and DRC counts the router's last check. The DRC figure of
top_floorplan-4 counts the router's TopMetal1 shorts at the partition's strap
pins, and its record names one Metal5 spacing fault of the grid besides. In
the top_signoff rows the figures are sign-off's, and DRC counts markers of the
kit's geometric rules. Their density rules and the off-grid pins inside the
kit's SRAMs are in the records. top_signoff-1 ran sign-off's constraint checks
alone, since the top was not routed yet, and top_ir-2 and top_ir-3 ran its
drop check alone on the layout of top_route-5. Drop figures in the last column
are VDD / VSS.

==================  ==============================  ========  ========  =========  ========  ===  =========================================================
Run                 Stage reached                   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Decided
==================  ==============================  ========  ========  =========  ========  ===  =========================================================
top_floorplan       detailed placement              +0.388    0         n/a        n/a       n/a  the L, notch, partitions and bank strips; 51.2 %
top_ir_estimate     detailed placement              +0.388    0         n/a        n/a       n/a  first drop estimate 4.81 %, 30 um ring 2.78 %
top_partition_view  detailed placement              +0.742    0         n/a        n/a       n/a  partition's own view, straps joined: 2.93 / 2.88 %
top_constraints     detailed placement              +0.169    0         n/a        n/a       n/a  top's own constraints; shift leaves u_part*/rst_n untimed
top_taps            detailed placement              +0.185    0         n/a        n/a       n/a  tap points by search: 2.35 / 2.12 %
top_route           clock tree, global route fails  -0.272    -6.23     +0.101     115,395   n/a  floorplan limits routing
top_ir_ring         detailed placement              n/a       n/a       n/a        n/a       n/a  TopMetal1 over the ring: 2.19 / 2.39 %
top_signoff-1       clock tree, constraint checks   n/a       n/a       n/a        n/a       n/a  reset bound ends at u_part*/rst_n; slack needs routing
top_route-2         clock tree, global route fails  +0.101    0         +0.100     112,090   n/a  pins at the partition corner, TopMetal1 open
top_route-3         clock tree, global route fails  +0.111    0         +0.100     22,769    n/a  banks on the hub's edges; rest in the channels
top_route-4         routed, filled, merged GDS      0.00      0         0.00       0         0    channels 240, 160 and 120 um; grid vias
top_signoff-2       sign-off after the ECO round    +0.013    0         +0.137     0         0    merge, slew buffer, notch fill; density open
top_floorplan-2     global route fails              +0.190    0         n/a        15,510    n/a  revised L, 457 pins: strip and band over u_part2
top_floorplan-3     global route, 34 tracks over    +0.614    0         n/a        34        n/a  240 pins; llr pins, strip mouth; u_part2's corner
top_floorplan-4     detailed route                  n/a       n/a       n/a        26        84   router's reserve lowered; narrower rail stacks asked
top_floorplan-5     global route, 4 tracks over     +0.121    0         +0.085     3 / 4     n/a  partition at 1,063.52 um, band 309.9 um, 9.689 mm2
top_ir_l            detailed placement              n/a       n/a       n/a        n/a       n/a  sign-off's taps; 1.56 / 1.70 % on 4 um partition straps
top_route-5         merged GDS after the ECO round  +0.243    0         +0.103     4 / 5     0    bank pairs 2 um apart, 0.1 ns setup margin in the ECO
top_signoff-3       sign-off, 4 checks fail         +0.134    0         +0.095     n/a       0    drop taps off the taller die's ring; stale pending rows
top_ir-2            sign-off drop check alone       n/a       n/a       n/a        n/a       n/a  bottom tap under u_part2's strap: 1.239 / 1.226 %
top_signoff-4       sign-off, open on density       +0.134    0         +0.095     n/a       0    every check but density passes, on seven taps a rail
top_ir-3            sign-off drop check alone       n/a       n/a       n/a        n/a       n/a  six taps a rail (set E): 1.322 / 1.277 %, over 1.25 %
top_signoff-5       sign-off, 4 checks fail         +0.433    0         +0.024     7         101  12 um straps: drop 0.839 / 1.179 %; bank lane, die fill
release-1           sign-off, open on density       +0.230    0         +0.097     11        0    clean checkout; drop 1.013 / 1.180 %, Metal3 34.4 %
top_floorplan-6     global route, three attempts    +0.209    0         n/a        1 to 9    n/a  own area at 50 % within 9.85 mm2; pin corner stacks out
release-2           sign-off, open on windows       +0.223    0         +0.137     9         0    clean checkout; drop 0.826 / 1.179 %, global density passes
eco1-1              metal-only ECO 1, routed        n/a       n/a       n/a        n/a       0    tie nets' stubs shut spare pins in; their wires redone
release-3           ECO 1 sign-off, windows open    +0.223    0         +0.137     n/a       0    release 1.2 (sccc_top-eco1); frozen and equiv pass
release-4           sign-off, open on windows       +0.121    0         +0.137     1         0    release 1.3, 180.21 mW; drop 0.585 / 0.839 %
release-5           sign-off, open on windows       +0.291    0         +0.136     3         0    release 1.4, 197.02 mW; drop 0.668 / 0.921 %
==================  ==============================  ========  ========  =========  ========  ===  =========================================================

Project checks
--------------

Runs of the project's own scripts, grouped by script and newest last within
each: flat timing of the whole hierarchy, gate-level simulation of the layout
netlists, and the targets that sign-off does not measure. Setup is the slow
corner and hold the fast one, each the worst of every mode. Drop figures are
VDD / VSS at 1.25 times the power, summed over both levels.

================  =======================================================  =====================================  ===================================================
Run               Checked                                                  Result                                 Decided
================  =======================================================  =====================================  ===================================================
flat_timing-1     flat timing after the top's clock tree, estimated wires  setup +0.112, hold +0.101 ns           every mode meets at both corners
flat_timing-2     flat timing of the routed levels, extracted wires        setup +0.009, hold +0.121 ns           meets; partition clock 0.095 ns past its view
flat_timing-3     partitions' clock insertion, views against flat          within 0.006 ns (was 0.095)            views timed on sign-off's SPEF, limit 0.020 ns
flat_timing-4     flat timing and clock report, revised floorplan          setup +0.133, hold +0.096 ns           meets in every mode; views within 0.002 ns
gatesim-1         scan shift and reset, partition ECO and top after CTS    10 chains and reset pass               bank enables follow the shifted pattern
gatesim-2         scan, reset and SRAM enables in shift, routed netlists   56 enable pins low in shift            SRAM enables held low in shift at gate level
gatesim-3         scan and reset, netlists of the revised floorplan        every chain and reset pass             routed netlists of both levels pass
targets-1         drop total, TopMetal2, spares, utilization               utilization 55.57 % part, 54.38 % top  partition fill reaches TopMetal2; ties add area
targets-2         targets on both routed levels                            drop 0.973 / 1.007 %                   drop sum about 2.15 % with partition power, pending
targets-3         targets on part-signoff-4 and top_signoff-4              drop 1.862 / 1.826 %                   channels only between side-by-side partitions
release-1         targets, flat timing, scan and reset, clock report       drop 1.336 / 1.697 %; +0.230 / +0.098  utilization 52.17 % pending; rest passes
decap-1           decap after routing, decap in every gap                  M1Fil.c 11,060, pSD.b 235, no M1.b     decap before routing, filler for 1 to 3 sites
extra_rules-1     the kit's extra rules at both levels                     no marker                              the pending density windows alone
release-2         targets, flat timing, scan and reset, clock report       drop 1.332 / 1.702 %; +0.210 / +0.131  every target passes, decap and utilization too
release-3         the same on the layouts of ECO 1                         drop 1.332 / 1.702 %; +0.210 / +0.131  spares left 1.56 and 2.86 %; every target passes
clean_checkout-1  make signoff of release 1.2 from a clean checkout        ECO 1 sign-off finds no layout         the copy step leaves build/ out
power-1           power of release 1.2's layouts by cell kind and unit     part 41.75 mW, top 247.41 mW           clock pins and tree half; gate groups of 8 up
power-2           power recovery of release 1.3, both levels, by step      part 30.39 mW, top 180.21 mW           both goals met; top synthesis times resets
release-4         targets, flat timing, scan and reset, clocks, gates      drop 0.875 / 1.191 %; +0.108 / +0.138  every target passes; bench-extra times out
faults-1          four faults of release 1.3 at the top's ports            each check fails on 1.3, passes 1.4    packer condition dropped; survivor 3 by a bench
release-5         targets, flat timing, scan and reset, clocks, gates      drop 0.961 / 1.323 %; +0.285 / +0.126  every target passes; spares without ties
================  =======================================================  =====================================  ===================================================
