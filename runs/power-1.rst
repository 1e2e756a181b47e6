power-1: power of release 1.2
=============================

Release 1.2 draws 41.75 mW in each partition and 247.41 mW in all at the top, in sign-off's power check of the release
run release-3 (commit 22197d6, configurations ``sccc_part-eco1`` and ``sccc_top-eco1``). The check works at the typical
corner (typ_1p20V_25C) in mode func on the activity of the bench's workload test (test=workload, seed=1, 283.4 us of
simulated time). Its activity comes from the gate-level run without cell delays, so glitch power is left out, and the
partition's activity is that of u_part0 in the bench. The top counts each of its four partitions at the 41.749 mW of
the partition's own run, so its own cells draw 80.41 mW. Release 1.3 must bring these to 33.4 mW and 198 mW.

The figures below were taken from sign-off's per-instance power table with ``scripts/power/breakdown.py``, which
reads the run folder (report, instance table, the libraries the check read, the activity annotation) and the final
netlist or DEF of the level, prints the tables and writes one row per instance to ``build/power/<configuration>.tsv``.
It ran on release-3's build folder as below, in under 10 s a level, with ``--table`` naming where the per-instance
table went:

::

    scripts/power/breakdown.py build/eco/src/build/signoff/sccc_part-eco1 \
        build/flow_part/orfs/results/ihp-sg13g2/sccc_part/eco1/6_final.v
    scripts/power/breakdown.py build/eco/src/build/signoff/sccc_top-eco1 \
        build/flow_top/results/ihp-sg13g2/sccc_top/eco1/6_final.v

Given the DEFs (``build/flow_part/stages/eco1_final.def`` and ``build/flow_top/placed/eco1_final.def``) in place of the
netlists, it wrote the same per-instance tables byte for byte.

Totals
------

Every row of the instance table falls in exactly one kind, and the kinds add up to sign-off's figures with no
difference at the fourth decimal:

::

    sccc_part  instance table: 74,951 rows, 41.7493 mW
               sum 41.7493 mW, report.json power_mw 41.7493 mW, difference +0.000000 mW
    sccc_top   instance table: 132,043 rows, 80.4109 mW
               u_part0 to u_part3: 41.7493 mW each from sccc_part-eco1
               sum 247.4082 mW, report.json power_mw 247.4082 mW, difference -0.000000 mW

Internal, switching and leakage power sum to the report's figures as well (31.612, 10.105, 0.032 mW in the
partition and 63.156, 17.184, 0.071 mW for the top's own cells). Sign-off's four groups equal the kinds to 0.0001 mW,
clock being the clock tree with the clock gates, sequential the flip-flops and latches, and macro the SRAMs and
partitions. This confirms that the script finds the same clock network as sign-off.

By cell kind
------------

The clock tree holds every buffer and inverter between a clock port or a clock gate's output and a clock pin. Other
buffers and inverters are split by the name prefix that repair gave them, and "synthesis" are those named by synthesis.
Spare cells (63 clusters in the partition, 183 at the top, each with one flip-flop) and fill, decap and antenna cells
draw leakage alone.

===========================  ==========  =========  ==========  =========
kind                         part cells  part mW    top cells   top mW
===========================  ==========  =========  ==========  =========
flip-flops                   4,128       18.832     6,018       35.767
latches                      0           0          2           0.006
clock gates                  2           0.011      2           0.013
clock tree                   619         6.762      1,087       15.303
other buffers and inverters  8,280       3.764      9,591       4.972
  hold                       515         0.099      1,265       0.300
  rebuffer                   3,047       2.282      4,844       3.858
  load_slew                  104         0.224      83          0.077
  max_cap                    31          0.050      14          0.023
  fanout                     197         0.082      323         0.096
  input, output              222         0.071      113         0.006
  remap                      48          0.014      8           0.000
  synthesis and other        4,116       0.941      2,941       0.611
SRAMs                        3           9.023      8           22.481
partitions                   0           0          4           166.997
other logic                  13,320      3.332      13,984      1.807
spare, tie, fill and decap   48,599      0.026      101,347     0.062
total                        74,951      41.749     132,043     247.408
===========================  ==========  =========  ==========  =========

The clock costs more than anything else. The clock tree draws 6.76 mW in the partition and 15.30 mW at the top, and
the flip-flops' clock pins about 16.18 and 29.81 mW of the flip-flops' 18.83 and 35.77 mW (see the clock-pin figure
below), so 55 % of the partition and 56 % of the top's own power go into clocking.

Repair buffers serve as follows. Hold buffers in the partition feed the SRAM data inputs (180, of which 159 at
u_llr_mem's A_DIN), scan inputs of the chains (148), the output ports (106), functional D pins (49, most of them at the
response input registers) and other SRAM pins (37, address, mask and BIST). At the top they feed D pins (447, most at
the input registers of u_ext_memory such as otw_data1 with 127), the banks' BIST address pins (344), data inputs (213),
address inputs (98) and other BIST pins (76), scan inputs (207) and other logic (65). A hold buffer that reaches several
endpoints counts at each. Slew repair placed 104 and 83 buffers (load_slew), capacitance repair 31 and 14, and fanout
repair 197 and 323 (5.9 and 5.8 loads each on average). The 3,047 and 4,844 rebuffer cells of timing repair are the
largest part of the buffers' power (2.28 and 3.86 mW).

By unit
-------

A unit is the first level of the instance name. Flip-flops and macros belong to the unit in their name. Every other
cell counts with the unit of the nearest register, macro or output port it feeds. The clock tree is kept apart.

=================  ==========  ===========  ===========  =========  ========
partition unit     flip-flops  with enable  flip-flops   other mW   total mW
                                            mW
=================  ==========  ===========  ===========  =========  ========
(clock tree)       0           0            0            6.762      6.762
u_inner            456         0            2.966        2.393      5.359
u_inner_alpha_mem  0           0            0            3.838      3.838
u_outer_alpha_mem  0           0            0            3.702      3.702
u_bist             434         307          2.275        0.489      2.763
u_outer            280         0            1.683        0.906      2.589
u_llr_mem          0           0            0            2.557      2.557
u_llr              524         487          2.064        0.131      2.195
u_bound_sender     137         85           0.779        0.794      1.573
u_outer_reorder    336         336          1.368        0.194      1.561
u_inner_reorder    336         336          1.389        0.158      1.547
u_inner_reverse    448         448          1.355        0.171      1.526
u_outer_reverse    448         448          1.340        0.153      1.492
(own registers)    173         1            0.923        0.191      1.114
u_result           142         132          0.743        0.040      0.783
u_inner_alpha      120         96           0.560        0.160      0.720
u_outer_alpha      120         92           0.514        0.120      0.633
u_bound_receiver   62          49           0.314        0.013      0.328
u_cfg_sender       44          40           0.229        0.000      0.229
u_seq              34          6            0.155        0.033      0.188
u_cfg_receiver     34          27           0.176        0.000      0.176
the rest           0           0            0            0.114      0.114
=================  ==========  ===========  ===========  =========  ========

The macro units hold the SRAMs (3.333, 3.303 and 2.387 mW) and the cells at their pins. The flip-flops of u_inner and
u_outer carry no enable, because the decoders' pipeline registers load in every step (their D changes in 36 to 50 % of
the cycles).

=================  ==========  ===========  ===========  =========  ========
top unit           flip-flops  with enable  flip-flops   other mW   total mW
                                            mW
=================  ==========  ===========  ===========  =========  ========
u_part0 to 3       0           0            0            167.397    167.397
u_ext_memory       4,350       679          28.059       28.483     56.542
(clock tree)       0           0            0            15.303     15.303
u_llr_input        248         232          1.257        0.084      1.341
u_packer           304         294          1.279        0.003      1.283
u_frame_ctl        258         226          1.212        0.034      1.247
u_regfile          187         156          0.914        0.000      0.915
u_boundary_xchg    68          64           0.406        0.081      0.487
u_adv_ctl          62          29           0.363        0.124      0.487
g_result[0 to 3]   263         202          1.174        0.008      1.183
g_cfg[0 to 3]      140         104          0.741        0.003      0.744
u_cfg_sender       51          46           0.265        0.000      0.265
u_ring_node        79          52           0.064        0.006      0.070
the rest           8           2            0.033        0.113      0.146
=================  ==========  ===========  ===========  =========  ========

The partitions' row holds their 166.997 mW and the top's 0.400 mW of cells at their pins. Inside u_ext_memory the banks
(g_bank[0 to 3], each with an A and a B array) draw 42.08 mW with the SRAMs' 22.48 mW, and 2,568 flip-flops (16.11 mW,
670 with enable), the return queues (g_return[0 to 3]) 6.09 mW with 656 flip-flops and none with enable, its own
pipeline registers 7.75 mW with 1,058 flip-flops, and the interleaver 0.62 mW.

Clock-pin figure
----------------

A flip-flop whose D, Q and scan input hold still (at most one toggle in 1,000 cycles) draws 43.1 fJ of internal energy a
clock cycle in the partition (432 sg13g2_sdfrbpq_1 from 42.7 to 43.2 fJ), which is 5.17 uW on the free 120 MHz clock.
The top gives 43.2 fJ from 1,565 flip-flops holding 0 and 43.5 fJ from 3 holding 1. The larger sg13g2_sdfrbpq_2 reads
43.2 fJ in the partition and 43.3 fJ at the top. Flip-flops whose data move often read lower in the table (2,210 of the
partition's 4,128 and 1,182 of the top's 6,018 below 0.95 of the figure, most at about 0.8), most likely because the
clock pin's power tables depend on the state of D and Q. The clock-pin power of a flip-flop is therefore taken as the
lower of the figure at its own clock rate and its own internal power. The existing clock gates draw 3.9 uW (partition)
and 3.5 uW (top) each, internal and leakage.

Enables
-------

A flip-flop loads through an enable when a net of its D cone (three gates deep, ten sources at most) at one value makes
D equal Q whatever the other sources are, and that net does not depend on Q. This takes in the 2:1 multiplexer and the
a22oi and o21ai forms that synthesis writes, and enables merged with a clear. Flip-flops are grouped by that select net,
and the enable duty is the share of the workload in which the select is at its load value, read from the activity. Of
the flip-flops that synthesis named as enable registers, 2,887 of 2,994 in the partition and 2,082 of 2,290 at the top
are found. The rest are counters and shift registers whose hold condition lies deeper, mostly BIST engine counters.

Gating a group is taken to save (1 - duty) times the group's clock-pin power and its share of the leaf nets'
switching, less one clock gate at the cost of the existing ones. The buffers above the leaves and the enable
multiplexers that gating makes redundant are not counted, so the figures are on the low side.

==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
group size  part        part flip-  part duty   part saves  top groups  top flip-   top duty    top saves
            groups      flops                   mW                      flops                   mW
==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
1           12          12          0.229       0.002       98          98          0.136       0.132
2 to 3      1           2           0.000       0.008       25          57          0.199       0.162
4 to 7      6           32          0.009       0.126       8           37          0.002       0.141
8 to 15     55          734         0.035       3.150       13          140         0.159       0.482
16 to 31    41          1,049       0.030       3.610       32          758         0.003       4.177
32 to 63    14          600         0.118       2.617       23          780         0.012       4.126
64 to 127   6           461         0.185       2.010       1           84          0.181       0.399
128 and up  0           0                       0           1           132         1.000       -0.004
all         135         2,890                   11.522      201         2,086                   9.616
==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The duty of a row is the mean over its flip-flops.

Gating every group of at least the least size:

==========  ========================  ========================
least size  partition: gates, saves   top: gates, saves
==========  ========================  ========================
1           135, 11.52 mW             201, 9.62 mW
2           123, 11.52 mW             103, 9.48 mW
4           122, 11.51 mW             78, 9.32 mW
8           116, 11.39 mW             70, 9.18 mW
12          110, 11.23 mW             64, 9.08 mW
16          61, 8.24 mW               57, 8.70 mW
32          20, 4.63 mW               25, 4.52 mW
==========  ========================  ========================

The largest groups in the partition are the reorder and reverse buffers' entries (1,568 bits in 83 groups, most of 28
bits shared by the two reverse buffers or of 14 bits in the reorder buffers, duty 0.02 to 0.11), the LLR beat and bound
buffers (duty 0.01 to 0.02), the BIST read data registers (3 x 64 bits, duty 0) and the alpha read pairs (96 bits on
u_seq.tau[0], duty 0.48). At the top they are the BIST signatures (506 bits in 16 groups of 31 or 32 and one single bit,
duty 0), the packer's slot data (256 bits in 9 groups, duty 0.001), the configuration and result receivers and the LLR
input's beat sender (84 bits, duty 0.18). The top's one group of 132 (u_frame_ctl.stat_in_sum and five more registers)
loads in every cycle and gains nothing.

Of the flip-flops without an enable, 182 in the partition and 814 at the top never change D in the workload (1.01 and
4.84 mW of clock pins and leaf nets). In the partition 125 of them are in u_bist (u_bist.cfg_rdata and the engines'
address registers among them). At the top 316 are BIST registers and 346 are queue entries, 294 of them in the return
queues. Another 57 and 272 change D in under 1 % of the cycles. 843 and 1,883 change it in more than a fifth of the
cycles.

Clock tree
----------

=========  =======================  ======  =======  =====  =====
level      root                     levels  buffers  sinks  mW
=========  =======================  ======  =======  =====  =====
partition  clk                      8       111      697    1.625
partition  u_run_gate               4       165      1,118  2.035
partition  u_step_gate              5       343      2,321  3.102
top        clk                      13      441      2,273  8.571
top        ring_clk                 4       17       82     0.040
top        u_ext_memory.u_run_gate  7       572      3,372  5.852
top        u_run_gate               5       57       331    0.842
=========  =======================  ======  =======  =====  =====

Sinks are the clock pins of flip-flops, latches, clock gates, SRAM ports and partitions. The buffers that drive sinks
drive 7.9 of them on average in the partition (523 buffers, 518 with 5 to 8, at most 8) and 6.8 at the top (888
buffers, 841 with 5 to 8). The leaf buffers are mostly sg13g2_buf_4 in the partition (464 of 523) and sg13g2_inv_4
(446), sg13g2_buf_16 (164) and sg13g2_buf_8 (141) at the top. Switching of the clock nets is 3.69 mW of the
partition's 6.76 mW and 8.74 mW of the top's 15.30 mW. The partition's free clock reaches its clock gates at levels 2
and 3 and the SRAMs at level 7. The top's reaches the partitions' clock pins at level 5, its clock gates at levels 7 and
8, and the SRAMs and its own flip-flops at levels 12 and 13.

What can be recovered
---------------------

Clock gating of the existing enables recovers the most. With a least group size of 8 it saves about 11.4 mW in the
partition (116 gates, 2,844 flip-flops) and 9.2 mW at the top's own cells (70 gates), 54.7 mW at the top in all with
four partitions. The release needs 8.35 and 49.4 mW. Lowering the least size from 8 to 4 adds 6 gates in the partition
and 8 at the top for 0.13 and 0.14 mW, and down to single bits 19 and 131 gates for 0.14 and 0.44 mW. Each gate is one
more clock root for the tree to balance. At 8 and above a gate fills at least one leaf buffer of the present tree, whose
leaves drive 7 to 8 sinks. Above 12 the saving falls quickly (by 3 mW in the partition between 12 and 16), so 8 keeps
nearly all of it with margin and is the least size to use. On power alone even a single bit gains where its enable duty
is below about 0.1 to 0.4, depending on how often its clock runs, so the choice rests on the gates' area and the clock
tree. The reorder and reverse buffers alone give about 5.9 mW of the partition's figure (83 gates).

The queues hold the largest register power without an enable. At the top the collision queues (the write and read queues
of g_bank[0 to 3], rtl/top/sccc_bank_queue.sv) and the return queues have 1,460 entry bits (500, 320 and 640) and 1,508
flip-flops with their counters, drawing 9.88 mW of which 7.81 mW clock pins and 1.19 mW leaf nets. The entries are
clocked in every cycle and move towards the head, and an empty entry loads zero, so their D changes in 4 to 18 % of the
cycles (median of the return, write and read queues 0.042, 0.135, 0.181). An entry that loads only when an entry moves
into it or an arrival lands can take a clock gate. The saving depends on the queues' occupancy, which this run does not
record, and is at most the 9 mW of their clock.

The BIST engines are idle outside BIST. In the partition u_bist holds 434 flip-flops (2.28 mW, 2.24 mW clock pins) whose
D changes in at most 3 of 100,000 cycles, and 307 of them load through enables (306 at duty 0). At the top the banks'
BIST holds 968 flip-flops (5.09 mW, 5.02 mW clock pins) whose D never changes, 670 with enables (663 at duty 0). One
gate on each engine's BIST state would take in the address, phase and element counters as well, about 2.6 and 5.8 mW
with the leaf nets.

The serializers and deserializers load through enables of low duty. In the partition the four senders hold 267
flip-flops (1.47 mW, 201 with enable) and the three receivers 154 (0.77 mW, 105 with enable), at duty 0 to 0.23. At
the top the beat and configuration senders hold 137 (0.76 mW, 131 with enable) and the result and configuration
receivers 403 (1.92 mW, 306 with enable, duty 0 to 0.014). These are counted in the enable groups above.

The rebuffer cells (2.28 and 3.86 mW) and the SRAMs (9.02 and 22.48 mW) are the other large items. Neither is touched
by clock gating.

Against the first-cut estimate
------------------------------

The architecture's first-cut estimate and this record compare as follows (mW, with cells in parentheses).

=========================  ==================  ==================  ==================  ==================
kind                       part, first cut     part, this record   top, first cut      top, this record
=========================  ==================  ==================  ==================  ==================
flip-flops                 18.8 (4,191)        18.832 (4,128)      35.8 (6,201)        35.773 (6,020)
clock tree                 6.8 (619)           6.773 (619 + 2)     15.3 (1,087)        15.316 (1,087 + 2)
other buffers, inverters   3.7 (8,346)         3.764 (8,280)       4.9 (9,554)         4.972 (9,591)
SRAMs                      9.0 (3)             9.023 (3)           22.5 (8)            22.481 (8)
other                      3.4                 3.358               1.9                 1.869
=========================  ==================  ==================  ==================  ==================

The power figures agree within rounding, since the first cut's are sign-off's groups. The counts differ as follows.
The first cut counts the 63 and 183 spare flip-flops with the flip-flops, and this record counts them as spare cells
(leakage alone). The top's row here includes its two scan lockup latches. The clock tree row here includes the two
clock gates of each level. Among buffers and inverters the first cut counts the spare inverters and buffers (126 and
183) and leaves out the delay cells that hold repair placed (60 and 220), and its 3,045 repair buffers are the
partition's rebuffer cells without their two delay cells. Counted by every repair prefix, the partition has 4,164
repair buffers and inverters and the top 6,650.

Checks of the script
--------------------

The script fails, with exit status 1 and a line naming the fault, on a missing file, an unparsed line, a missing
section and totals that do not add up. It was seen to fail on damaged copies of the partition's run folder:

::

    instance table cut after 3,000,000 bytes, in the middle of a line
        breakdown: .../power/instances.tsv:39931: unparsed line 'FILLER_184_712\tsg13g2_f'
    instance table cut after 40,000 lines
        breakdown: _19186_ of .../6_final.v is not in the instance table
    one SRAM row raised by 1 mW, its internal power with it
        breakdown: the table sums to 42.749326 mW, sign-off's power_mw is 41.749327 mW
    activity annotation cut after 90,000 lines
        breakdown: .../activity/activity.tcl ends without its annotation loop, so it is cut short
    the partition's DEF cut after 20,000,000 bytes (cut.def)
        breakdown: .../cut.def ends inside NETS
    netlist that does not exist
        breakdown: .../nothing.v is missing

The savings are estimates from release 1.2's table, not a sign-off run of a gated layout. The enable duty is the
select's share of time, taken as spread evenly over the clocked cycles, and each flip-flop's clock-pin power rests on
the table's own figures. The queues' occupancy and the glitch power were not measured.
