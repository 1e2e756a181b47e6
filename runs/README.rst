Runs
====

Each run that decided something has a record beside this table: the
partition's under its run name, the top's as ``top_*.rst``.

Partition
---------

Runs of the partition flow (``sccc_part``), newest last. Timing is the slow
corner (1.08 V, 125 C) in mode func with 5% derates and 0.25 ns setup
uncertainty, on wires estimated from the placement and ideal clocks; bist
reads the same in every run. Area is the placed cell area reported by the
global placer, without the three macros (194,159 um2). The sign-* rows are
routed layouts judged by sign-off (records part-signoff-1 to -4): their timing is on
extracted wires at every corner, hold is the worst of all corners (the fast
one), area is sign-off's cell area without fill and decap, and DRC counts the
kit deck's markers.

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
=========  ==================  ========  ========  =========  ========  ===  ==========  =================================

WNS, TNS and hold are read at global placement. Hold is before any hold
repair and before the clock tree; the worst hold paths end at the SRAMs'
address and BIST pins. stub-1 was a stand-in netlist used only to bring the
flow up, and its figures are the placer's own estimate.

Top
---

Runs of the top flow (``sccc_top``), newest last. Timing is the slow corner
in mode func (bist reads the same) on wires estimated from the placement;
hold is the fast corner after the clock tree. Overflow is the global router's
total. For top_route-4, timing is the flow's report on extracted wires after
routing (0.00 means no violating path), and DRC counts the router's last
check. For top_signoff-2 the figures are sign-off's, and DRC counts markers
of the kit's geometric rules; its density rules and the off-grid pins inside
the kit's SRAMs are in the record.

================  ================================  ========  ========  =========  ========  ===  ===============================================
Run               Stage reached                     WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Decided
================  ================================  ========  ========  =========  ========  ===  ===============================================
top_floorplan     detailed placement                +0.388    0         n/a        n/a       n/a  the L, notch, partitions and bank strips; 51.2 %
top_ir_estimate   detailed placement                +0.388    0         n/a        n/a       n/a  first drop estimate 4.81 %, 30 um ring 2.93 %
top_taps          detailed placement                +0.185    0         n/a        n/a       n/a  tap points by search: 2.53 / 2.01 %
top_route         clock tree, global route fails    -0.272    -6.23     +0.101     115,395   n/a  floorplan limits routing
top_ir_ring       detailed placement                n/a       n/a       n/a        n/a       n/a  TopMetal1 over the ring: 2.19 / 2.39 %
top_route-2       clock tree, global route fails    +0.101    0         +0.100     112,090   n/a  pins at the partition corner, TopMetal1 open
top_route-3       clock tree, global route fails    +0.111    0         +0.100     22,769    n/a  banks on the hub's edges; rest in the channels
top_route-4       routed, filled, merged GDS        0.00      0         0.00       0         0    channels 240, 160 and 120 um; grid vias
top_signoff-2     sign-off after the ECO round      +0.013    0         +0.137     0         0    merge, slew buffer, notch fill; density open
top_floorplan-2   global route fails                +0.190    0         n/a        15,510    n/a  revised L, 457 pins: strip and band over u_part2
top_floorplan-3   global route, 34 tracks over      +0.614    0         n/a        34        n/a  240 pins; llr pins, strip mouth; u_part2's corner
================  ================================  ========  ========  =========  ========  ===  ===============================================
