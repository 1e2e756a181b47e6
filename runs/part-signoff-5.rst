part-signoff-5: 12 um TopMetal1 straps and decap in the free rows
=================================================================

The partition was built again from commit 2dd2a2b with two changes for the top. Its TopMetal1 straps are 12 um wide
(4 um before), with the rail stacks under them kept ten cuts across as under a 4 um strap, since the top's drop with six
taps per rail missed its share through the partitions' straps (record top_ir-3). Decap cells take four fifths of the free
row area, as at the top (30,943 cells, 1,064 pF, against 11,584 before), since three of the top's Activ windows over
u_part3 and the strip were short (record top_signoff-4). The run was a whole ``make signoff`` in a clean clone at four
threads, kept outside the project's parent folder, so sign-off's lock check found nothing to compare (N/A). The
partition's sign-off passed every check but record, whose setup slack and wire length had moved past their 2 % from the
figures of part-signoff-4::

    PASS  ir           2 of 2 items passed, 1266 s
    PASS  drc          3 of 3 items passed, 1735 s
    FAIL  record       13 of 15 items passed, 0 s
            fail setup_slack_ns: 0.70436, recorded as 0.39014 (within 0.167)
            fail wire_length_um: 1.7565e+06, recorded as 1.7114e+06 (within 3.42e+04)
    SIGNOFF FAIL sccc_part (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The release run (record release-1) recorded the new figures.

=====================================  ================  ================
figure                                 part-signoff-4    part-signoff-5
=====================================  ================  ================
setup, slow corner                     +0.390 ns         +0.704 ns
hold, fast corner                      +0.106 ns         +0.100 ns
drop VDD / VSS (limit 0.35 %)          0.310 / 0.235 %   0.243 / 0.178 %
power                                  41.5 mW           41.7 mW
Activ over the die                     37.4 %            40.1 %
Metal1 to Metal5 over the die          n/a               42.2, 40.4, 37.1, 45.0, 46.3 %
TopMetal1 over the die                 n/a               45.9 %
=====================================  ================  ================

The layer densities were measured on the partition's GDS with a KLayout script over the die (drawn and filler
datatypes merged), not by the kit's deck, which the partition's run does not apply. The drop fell by a fifth, and the
worst VDD point is now in the logic (load_slew4886 at 788.2, 272.3) rather than along a strap.
