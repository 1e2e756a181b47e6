extra_rules-1: the kit's extra DRC rules at both levels
=======================================================

Sign-off leaves the kit's extra rules (its maximal deck: the filler widths and spaces, latch-up distances, metal slits, well
and implant rules beyond the main deck, and more) out of a release of over 10,000 cells, and release-1 did not run them. Each
level has a configuration of its own that runs them, with the same locked limits: ``signoff/sccc_part_extra.toml`` and
``signoff/sccc_top_extra.toml`` (three times the time-outs). Each ran once, drc alone, in a folder of its own, beside other
work.

Partition
---------

On the partition's GDS of the first release run of commit c14cba8 (layout equal to release-2's: the same DEF, byte for
byte)::

    signoff run signoff/sccc_part_extra.toml -j 4 --only drc --out build/signoff/part_extra
    PASS  drc          3 of 3 items passed, 917 s

The partition's own sign-off runs, which are not releases, have the extra rules as well: both runs of part-signoff-6 ran them,
and their only markers were the main deck's fill widths of the first run. Release 1.0's partition had passed them too
(863 s), in a run of this configuration at the start of this release's work.

Top
---

On the top's merged GDS of the layout that release-2 built (the same DEF, byte for byte, built from the same commit content
beforehand), with the partition's drc and lvs passed on its GDS::

    signoff run signoff/sccc_top_extra.toml -j 4 --only drc --out build/signoff/top_extra
    FAIL  drc          3 of 10 items passed, 2355 s
            fail rule/AFil.g2: 12 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area ...
            fail rule/M1Fil.h: 12 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio ...
            (M2Fil.h to M5Fil.h likewise, 12 each)
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

Every failing item is a density rule of the main deck that the pending list holds for the top: the windows lying 59 to 100 %
over the notch and TopMetal2. The extra rules themselves gave no marker, so there was nothing to fix. The pending rows name
the configuration sccc_top, which this configuration's name is not, so its verdict reads FAIL where the top's own run reads
OPEN on the same items. The run took 39 minutes at four threads, beside the release run.
