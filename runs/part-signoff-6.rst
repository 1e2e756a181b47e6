part-signoff-6: decap in every gap, denser Metal3 fill
======================================================

The partition was built again with decap in every gap of the free rows (record decap-1) and more Metal3 fill, for the top's
global Metal3 density over the rectangle. The first sign-off (commit b45c787, ``make part-signoff`` with ``--record``) passed
every check but drc::

    FAIL  drc          3 of 4 items passed, 1494 s
            fail rule/M3Fil.a2: 3281 of '5.18. M3Fil.a2 : Max. Metal3:filler width is 5.0 um' at (92.58, 543.44) ...

The Metal3 fill had taken bars of up to 20 um along the wires. The kit's rule bounds the longer side of a fill shape too (its
bounding box), not only its width, so every bar over 5 um was a marker. The fill now takes every size from 1 to 5 um in each
direction, in 49 pairs from the largest down, which gives 38.8 % Metal3 over the die in place of 39.4 % with the long bars
and 37.1 % before. A second run on the new layout (``--only drc,lvs``) passed both (LVS 11 of 11 items, drc 3 of 3).

=====================================  ================  ================  =================
figure                                 part-signoff-5    first run         release-2
=====================================  ================  ================  =================
setup, slow corner                     +0.704 ns         +0.708 ns         see release-2
hold, fast corner                      +0.100 ns         +0.131 ns
drop VDD (limit 0.35 %)                0.243 %           0.244 %
power                                  41.7 mW           41.7 mW
decap in the free row area             80.6 %            93.2 %
Activ over the die                     40.1 %            40.8 %
Metal3 over the die                    37.1 %            39.4 %            38.8 %
=====================================  ================  ================  =================

The densities were measured on the partition's GDS with a KLayout script over the die (drawn and filler datatypes merged),
not by the kit's deck, which the partition's run does not apply. Hold rose by 31 ps, since the repair after routing now keeps
its round (record decap-1). The denser fill adds coupling capacitance, and the ECO round runs on sign-off's extraction of the
filled layout, so its timing includes it.
