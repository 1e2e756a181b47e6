flat_timing-3: the partitions' clock insertion, views against flat timing
=========================================================================

In flat_timing-2 the partitions' flops reached their clock up to 0.095 ns
later in flat timing than their timing views said (slow corner, late edge).
This record traces the difference on the old floorplan's final layouts: the
partition after its ECO round, the top after its ECO round, and sign-off's
parasitics of both, copied before the rebuild. Every comparison below takes
one corner a session.

Cause
-----

The views were already written from constraints without driving cells, one
corner a session. Each corner's log reads only that corner's libraries, and
the slow view's clock tree path tables at a clock transition of 0 equal the
partition's own sink arrivals under an ideal clock edge. The tables are
indexed by the clock pin's transition (ten points from 0 to 2.49 ns), and at
the slews the top gives (0.061 to 0.082 ns slow, 0.028 to 0.039 ns fast)
they interpolate to within 0.001 ns of the measured arrivals. Neither the
driving cell, the corner nor the slew explains the gap.

Two things do:

- ``write_timing_model`` writes the clock tree path tables without the
  constraints' derates. The tables equal the nominal arrivals to the
  picosecond, with the derates set or not, while flat timing applies 0.95
  and 1.05. The old report added a nominal table to a derated arrival at the
  view's pin and held the sum against derated flat arrivals.
- The view session extracted its own parasitics with the platform's rules
  after the platform's RC settings, which give the vias a tenth of the kit's
  resistance, and scaled no capacitance by corner. Flat timing reads
  sign-off's extraction, with the kit's via resistance and capacitance scaled
  by 1.12 (slow) and 0.88 (fast). With the kit's via resistance and the
  corner's scale, the flow's own extraction still put the slow tables 0.019
  ns late on the early edge and 0.007 ns early on the late one, so the views
  now take sign-off's SPEF itself.

The partition alone, with an ideal clock edge, earliest and latest sink in
ns. Extraction is the nominal arrival on sign-off's parasitics less the old
view, derates the derated arrival less the nominal one:

======  =============  ===================  ===================  ===============  ===============
Corner  Old view       Nominal, sign-off    Derated, sign-off    Extraction       Derates
                       parasitics           parasitics
======  =============  ===================  ===================  ===============  ===============
slow    0.959 / 1.151  0.989 / 1.193        0.940 / 1.252        +0.030 / +0.042  -0.049 / +0.060
fast    0.412 / 0.502  0.401 / 0.513        0.381 / 0.538        -0.012 / +0.010  -0.020 / +0.026
typ     0.617 / 0.744  0.615 / 0.763        0.584 / 0.801        -0.002 / +0.019  -0.031 / +0.038
======  =============  ===================  ===================  ===============  ===============

At the slew the top gives (0.061 ns at u_part0, slow) the late edge lost
0.041 ns to the extraction and 0.061 ns to the derates, 0.102 ns against the
0.095 ns seen flat. The flat partition reaches its flops 0.007 ns sooner than
the partition alone, behind the top's net into it, which the view's pin
stands for as a lumped capacitance. The derates lengthen the top's branches
and the partitions' trees alike, so they are no imbalance of the top's tree.
The extraction part is: the top's tree was built against the old views, whose
nominal insertion was short by 0.042 ns (slow) and 0.010 ns (fast). How the
tree builder weighs the tables was not traced.

The top's own hand-off Liberty had a fault of its own. Its session extracted
parasitics but never read them back, so the timer saw no wires. Its clock
tree path tables gave 0.904 / 1.461 ns at the slow corner against 1.457 /
1.858 ns in flat timing, nominal, with an ideal edge at the top's clock port.

Fix
---

Each view is now timed on the parasitics that sign-off extracted from the
same layout at its corner, which flat timing reads as well. The session
refuses a SPEF that leaves a routed driver without parasitics, which is how a
SPEF of another layout shows (the partition's pre-ECO SPEF left 25,964). For
the partition this is a proposed change to its view script and make targets,
where the views are preceded by sign-off's extraction alone
(``signoff run ... --only parasitics``). That extraction, run on the copied
layout, gave the three SPEFs of sign-off again, equal in every line but the
date. The top's view script takes the same parasitics (``VIEW_SPEF``).

The clock report now compares views and layout with the derates unset, since
that is how the tables are written, and fails beyond ``CLOCK_VIEW_LIMIT``
(0.020 ns):

- each flat partition against its view as the top times it, from the top's
  arrival at the view's clock pin and the tables at the slew there;
- the partition alone and the flat top against their own views, in sessions
  constrained as the views are written (no driving cells), with each clock
  port at the slew its driving cell gave in the session with sign-off's
  constraints.

The top's abstract is checked against the final DEF: every pin's name,
direction, use and shapes must be equal (``make check-top-lef``).

Results
-------

Views written again from the copied layouts, nominal insertion in ns, early /
late, the difference being flat timing less the view::

    clock flat slow: clk u_part0 against view: early 1.614 against 1.620 ns (-0.006), late 1.810 against 1.815 ns (-0.005), within 0.020 ns
    clock flat slow views: clk sccc_top against view: early 1.533 against 1.538 ns (-0.005), late 1.934 against 1.933 ns (+0.001), within 0.020 ns

==========================  ======  =================  =================
Comparison                  Corner  Before             After
==========================  ======  =================  =================
u_part0..3, flat vs view    slow    -0.028 / +0.095    -0.006 / -0.005
u_part0..3, flat vs view    fast    -0.040 / +0.028    -0.003 / -0.002
partition alone vs view     slow    -0.042 / +0.076    +0.001 / +0.000
partition alone vs view     fast    -0.047 / +0.016    +0.001 / +0.000
top clk, flat vs view       slow    +0.579 / +0.420    -0.005 / +0.001
top ring_clk, flat vs view  slow    +0.298 / +0.278    +0.003 / -0.006
top clk, flat vs view       fast    +0.235 / +0.192    -0.002 / +0.001
top ring_clk, flat vs view  fast    +0.117 / +0.119    -0.000 / -0.000
==========================  ======  =================  =================

The before figures of the partitions are the old report's (derated arrivals
against nominal tables, the partition alone from the loads of its clock port
behind the driving cell). The worst pair of the four instances is given.

Timing the top on the partition views, mode func, now comes closer to flat
timing on the paths that cross a partition's edge. Slack in ns, boundary
setup / boundary hold:

======  =============  =============  =============
Corner  Old views      New views      Flat
======  =============  =============  =============
slow    0.867 / 0.723  0.871 / 0.709  0.875 / 0.714
fast    2.807 / 0.249  2.835 / 0.255  2.844 / 0.256
======  =============  =============  =============

Setup and hold over all paths read the same with either view (slow +0.009
and +0.394 ns, fast hold +0.137 ns, against +0.121 ns flat).

Checks on bad inputs
--------------------

``make flat-timing-bad`` passed with its new cases: the partition's view of
the fast corner held against the partition at the slow corner, a top report
whose insertion of u_part0 was set to 1.000 ns, and the top's fast view held
against the flat top at the slow corner, each refused as beyond 0.020 ns. The
old top Liberty failed the same check by up to 0.579 ns. ``make
check-top-lef-bad`` refused an abstract whose clock pin was moved, and the
partition's abstract of its earlier pin placement differed from the final
DEF in 457 of its 459 pins.

Not checked
-----------

All figures are from the old floorplan. The new layouts need their views
written again, with the partition flow's and the top's view targets passing
``VIEW_SPEF``; until the make targets pass it, ``views-top`` stops with
FLW-0470. The hand-off Liberty of the top in the hand-off folder is still the
one without wires. The typical views have no flat run to be held against. The
top's tree on the new floorplan is yet to be built against the corrected
partition views. The sign-off extraction for the partition's views ran on
more threads than the other steps here, as sign-off chooses.
