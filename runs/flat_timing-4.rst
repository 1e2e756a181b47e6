flat_timing-4: flat timing and clock report on the revised floorplan
====================================================================

``make flat-timing`` and ``make clock-report`` (four threads, commit 2ea7da7) ran on the routed netlists of
part-signoff-4 and top_signoff-3 with sign-off's extraction of each level, every partition instance with its own
parasitics, after ``make views-top`` had written the top's Liberty from the same extraction.

Flat timing
-----------

All paths of the hierarchy in one session, worst slack in ns:

======  ======  ======  ======  ====================  =========
mode    corner  setup   hold    boundary setup, hold  result
======  ======  ======  ======  ====================  =========
func    slow    0.133   0.251   0.502, 0.477          met
bist    slow    0.133   0.251   0.502, 0.477          met
shift   slow    2.098   0.251   3.381, 0.477          met
func    fast    2.601   0.096   2.601, 0.168          met
bist    fast    2.601   0.096   2.601, 0.168          met
shift   fast    6.144   0.105   6.285, 0.168          met
======  ======  ======  ======  ====================  =========

The flat figures equal sign-off's on the views (setup +0.134 ns slow, hold +0.095 ns fast) within 1 ps.

Clock insertion, views against flat timing
------------------------------------------

Each partition's clock in flat timing against its Liberty view at the slew the top gives it, and each level alone
against its own view, early and late, without derates as the views are written::

  clock flat slow: clk u_part0 against view: early 1.977 against 1.979 ns (-0.002), late 2.128 against 2.129 ns (-0.001)
  clock flat slow: clk u_part3 against view: early 2.153 against 2.155 ns (-0.002), late 2.304 against 2.306 ns (-0.002)
  clock flat fast: clk u_part2 against view: early 0.955 against 0.957 ns (-0.002), late 1.037 against 1.039 ns (-0.002)
  clock flat slow views: clk sccc_top against view: early 1.920 against 1.922 ns (-0.002), late 2.547 against 2.547 ns (+0.000)
  clock flat fast views: clk sccc_top against view: early 0.859 against 0.860 ns (-0.001), late 1.081 against 1.081 ns (+0.000)

Every comparison is within 0.002 ns, against the limit of 0.020 ns (flat_timing-2 had seen up to 0.095 ns, the cause
is in flat_timing-3). The partitions' own skew is 0.090 ns over their registers; the top's registers spread 0.292 ns,
and all registers of the hierarchy 0.590 ns at the slow corner, which the timing above includes.
