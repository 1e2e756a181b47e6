Flat timing of the partition and of the top after the clock tree
================================================================

The partition was timed alone on its routed ECO netlist, and the top was
timed with its four partition instances linked to that netlist. The top is
not routed yet, so its own wires are estimated from the placement, and every
top and flat figure below is an estimate. Each run takes one mode at one
corner, as sign-off does.

Inputs
------

=========================  =====================================================================
Input                      Source
=========================  =====================================================================
partition netlist          ``eco/6_1_fill.v`` of the partition flow (sha256 ``311058bc7d17``)
partition SPEF, slow       sign-off's extraction of the ECO layout, ``slow_1p08V_125C.spef``
                           (sha256 ``ae69e1220665``)
partition SPEF, fast       sign-off's extraction, ``fast_1p32V_m40C.spef`` (sha256 ``be88b011aee4``)
top netlist and SPEF       written by ``make flat-estimate`` from the database after the clock
                           tree of a trial top run (channels of 240, 160 and 120 um, the current
                           partition views), wires estimated from the placement
partition timing views     ``build/flow_part/views/sccc_part_{slow,fast}.lib``
=========================  =====================================================================

Both partition corners existed under ``build/signoff/sccc_part/parasitics``,
so nothing was extracted for this record. Sign-off extracted them with the
kit's OpenRCX rules and scales the capacitance by 1.12 (slow) and 0.88
(fast). The estimated top SPEF has no corner scaling and serves both
corners.

Commands, with the include line added to a scratch makefile::

    make flat-timing FLAT_LEVEL=part
    make flat-timing FLAT_ESTIMATE=1 FLAT_TOP_DB=<top 4_cts.odb>
    make flat-timing FLAT_LEVEL=top FLAT_ESTIMATE=1 FLAT_TOP_DB=<top 4_cts.odb>
    make clock-report FLAT_ESTIMATE=1 FLAT_TOP_DB=<top 4_cts.odb>
    make flat-timing-bad FLAT_ESTIMATE=1 FLAT_TOP_DB=<top 4_cts.odb>

Annotation
----------

Every driver with a load that can switch was annotated in full at both
levels. The drivers left over carry no wire or never switch:

==========  ========  =========  =======  =========  ========  =========
Level       Drivers   In full    In part  No load    Constant  Switching
==========  ========  =========  =======  =========  ========  =========
part        27,245    26,760     0        107        378       0
flat        140,652   136,990    2        388        3,274     0
==========  ========  =========  =======  =========  ========  =========

The drivers without a load are spare cells and inputs that the partition does
not read. The constant ones are tie cells and spare gates with tied inputs.
The two annotated in part are the ties of ``u_part3``'s ``part_id``.
The estimated top SPEF leaves out every tie net, which is why the flat count
of constant drivers is high. A net that crosses a partition edge takes its
top part from the top SPEF and its inner part from the partition SPEF read
with ``-path``. On ``u_part0/inr_valid`` the two add up to the net's
0.0675 pF of wire.

Timing
------

Times in ns. Boundary figures count only paths through a partition's pins.

=====  ======  =========  =========  ==========  ==========  =====================
Mode   Corner  Setup      Hold       Bnd. setup  Bnd. hold   Level
=====  ======  =========  =========  ==========  ==========  =====================
func   slow    +0.692     +0.248     +0.973      +0.248      partition alone
func   fast    +2.583     +0.119     +2.583      +0.119      partition alone
shift  slow    +21.807    +0.248     +21.807     +0.248      partition alone
func   slow    +0.112     +0.114     +0.704      +0.552      flat (estimate)
func   fast    +2.184     +0.101     +2.471      +0.133      flat (estimate)
shift  slow    +0.867     +0.114     +3.888      +0.552      flat (estimate)
shift  fast    +5.125     +0.101     +6.415      +0.133      flat (estimate)
func   slow    +0.112     +0.114     +0.670      +0.529      top on views (estimate)
func   fast    +2.225     +0.101     +2.416      +0.142      top on views (estimate)
shift  slow    +0.867     +0.114     +4.722      +0.529      top on views (estimate)
=====  ======  =========  =========  ==========  ==========  =====================

Mode bist reads the same as func in every run. No run has a violating
endpoint, so every TNS is 0. The partition's figures match sign-off's to the
picosecond except hold at the fast corner (0.119 here, 0.131 in sign-off),
which is set on an output port: the helper that places the port budgets
picks another reference register in this session than in sign-off's.

The worst paths of the flat top, all in the top's own logic::

    func slow setup  +0.112  bank 0 array b A_DOUT[12] to the BIST engine's read_data[12]
    func slow hold   +0.114  g_bank[2] inw_access_data[5] to bank 2 array b A_DIN[5]
    func fast hold   +0.101  g_bank[2] otr_read[15] to otr_forward1[11] (SCD)
    boundary setup   +0.704  scan_in[6] to u_part3 u_bist_inner read_data[52] (SCD)
    boundary hold    +0.133  u_part3 inw_addr[2] to the top's inw_addr1[29] (fast)

In shift, the constraints bound the core reset to ``u_part*/rst_n``. Those
are module pins in the flat netlist, so the bound ends nowhere there (four
STA-3440 warnings) and the reset paths keep the bound from ``rst_n`` of the
same value. The flat reset paths reach the partitions' registers with 3.888
ns to spare, against 4.722 ns at the view's pin. The 0.83 ns between the two
is the partition's reset distribution, which the timing view leaves out.

Clocks
------

Insertion is the arrival of the clock edge at the clock pins, with the 5%
derates. Skew is the spread of the late arrivals over the registers.

=================================  ================  ================
Group (clk)                        Slow, late (ns)   Fast, late (ns)
=================================  ================  ================
partition alone, registers         1.335 to 1.417    0.549 to 0.609
partition alone, its 3 macros      1.249 to 1.257    0.519 to 0.543
top, registers                     1.827 to 1.946    0.851 to 1.020
top, 16 macro clock pins           1.779 to 1.843    0.833 to 0.881
flat, registers inside u_part0..3  1.830 to 1.963    0.847 to 0.955
flat, every register               1.827 to 1.963    0.847 to 1.020
=================================  ================  ================

Register skew is 0.083 ns in the partition, 0.120 ns in the top and 0.136
ns across the hierarchy at the slow corner (0.060, 0.169 and 0.173 ns at the
fast one). At the fast corner the top's latest registers sit behind the
external memory's run gate. The timer's ``report_clock_skew`` gives 1.36 to
1.62 ns instead, because it measures a path into the enable of a clock gate
near the root of the tree. ring_clk reaches 81 registers with 6 ps of skew.

The view of the partition gives its insertion as the arrival at its clock
pin plus the clock tree path tables at the slew there. Against the flat
registers and macros of each instance, the view's late insertion is 0.071 to
0.073 ns short at the slow corner (0.025 to 0.036 ns at the fast one), and
its early insertion 0.026 to 0.038 ns long. The partition alone shows the
same (+0.065 and -0.038 ns at the slow corner). The late gap is about the 5%
late derate on the partition's own insertion, as if the view's tables carried
no derate. The cause was not traced further.

Run times
---------

Four threads. A flat run of 315,866 cells takes 4 to 6 s, a partition or a
top-on-views run about 1 s, the estimate 0.3 s. The six flat runs took 30 s,
the clock reports of three levels at two corners 15 s, and the bad inputs 6 s.

Checks on bad inputs
--------------------

``make flat-timing-bad`` passed. Each case failed with its own message: a
partition netlist whose module was renamed (does not link), the partition
SPEF read twice for ``u_part1`` (annotated no driver), ``u_part0`` left
without its SPEF (25,289 switching drivers without parasitics), no top SPEF
outside estimate mode, a partition SDC without port delays (boundary setup
has no timed paths), a timing view without clock tree path tables, and a
table run without parasitics, which made ``flat-timing`` exit non-zero.

Not checked
-----------

No routed top exists, so the top's extracted SPEF and the flat figures on it
are still to come. Recovery, removal and the clock gate checks are counted in
setup and hold. Pulse width and the electrical limits are not reported here.
