First sign-off runs of the top
==============================

The top's constraints were held to the specification on the database after
the clock tree, in every mode with ideal clocks and no parasitics. Two fixes
went in first. In shift the core reset bypasses its synchronizer and reaches
the partitions' ``rst_n`` pins, which have no check in the partition's timing
views, so the reset's bound now ends at those pins too. The driving cell
is no longer set on ``llr_tready``, an output that the pattern ``llr_t*`` had
caught (STA-9740).

==============  ===========================  ==========================
check           before                       after
==============  ===========================  ==========================
constrained     4 unconstrained endpoints    26 of 26 items passed
                in shift (u_part*/rst_n)
exceptions      --                           3 of 3 items passed
sdc             --                           33 of 33 items passed
==============  ===========================  ==========================

::

  PASS  constrained  26 of 26 items passed, 24 s
          note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
  PASS  exceptions   3 of 3 items passed, 24 s
  PASS  sdc          33 of 33 items passed, 25 s
  figures: timed_endpoints=41875 exceptions=11 excepted_endpoints=3220 max_delays_ns=8.333

The slack and electrical checks were run on the same database and stop at
once, because they extract parasitics from routed wires and the top is not
routed (see the routing record)::

  ERROR slack        0 of 1 items passed, 2 s
          error run: extraction found no routed net

No whole run was made. It needs a routed, filled and merged top, and its
check of the levels needs a passing whole run of the partition, whose latest
run failed.
