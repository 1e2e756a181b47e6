Top placed under its own constraints
====================================

The top's constraints by mode replaced the provisional set (which had carried
only the port budgets), and the top was synthesized again from the current
RTL with sccc_part as a black box: 24849 cells, 453832 um2 of them, which made
the die 3372.96 by 2759.40 um. The partition view is unchanged from the
previous record.

==========================================  ===========  ===========
figure (slow corner, estimated wires)       func         bist
==========================================  ===========  ===========
worst slack after global placement          +0.069 ns    +0.069 ns
worst slack after sizing and legalization   +0.169 ns    +0.169 ns
total negative slack                        0.00 ns      0.00 ns
==========================================  ===========  ===========

The two modes set the same case analysis, so their figures agree. The
constraint check on the placed design found no unmatched name in flow, func
and bist, and one fault in shift::

  Warning: There are 4 unconstrained endpoints.
    u_part0/rst_n
  FAIL: unconstrained endpoints

In shift the reset synchronizer is bypassed, and the partition's timing view
has no check on rst_n, so the reset's path into each partition is not timed.
It needs a check in the view or a bound in the constraints.

Utilization after placement is 51.2 %. The drop estimate, with the same power
assumption as before, is 2.93 % on VDD and 2.87 % on VSS. Not checked: hold,
the fast corner, routing.
