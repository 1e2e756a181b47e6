clean_checkout-1: release 1.2 from a clean checkout with a plain build folder
==============================================================================

Release 1.2 (commit c1a1244) was built as a new user has it: ``make signoff`` from a clean checkout, ``build/`` an empty
plain folder, four threads. Release 1.1's steps gave release-2's verdicts and figures exactly. ECO 1's steps failed.

=====================================  ===================================================================================
step                                   result
=====================================  ===================================================================================
release 1.1's steps                    partition SIGNOFF PASS (+0.708 / +0.131 ns, 41.75 mW); top SIGNOFF OPEN on the
                                       density windows over the notch and TopMetal2 alone (+0.223 / +0.137 ns,
                                       247.39 mW); drop sum 1.332 / 1.702 %; every project check passes
eco-synth, eco1-part, eco1-top         pass
eco1-part-signoff                      fail: ``files.def: there is no file build/flow_part/stages/eco1_final.def``
eco1-top-signoff                       fail: ``there is no file build/flow_part/views_eco1/sccc_part_slow.lib``
eco1-checks, views                     fail
=====================================  ===================================================================================

ECO 1's steps took 143 minutes before they failed.

Cause
-----

``make eco-src`` copies the tracked files and the untracked ones that git does not ignore into ``build/eco/src``, leaving
out an entry named ``build``. With ``build/`` a link that entry is the link alone. With ``build/`` a plain folder git
lists every file under it, so the copy took the whole build tree (7.5 GB), and the copy's ``build/flow_part`` became a
stale folder. ``ln -sfn`` then laid its link inside that folder instead of replacing it, so the copy's sign-off read the
stale folder, in which the ECO's layouts and views did not exist. Record release-3 ran with ``build/`` a link, which hid
the fault. With ``build/`` made a link to the same folder, ECO 1's steps ran again (94 minutes) and gave release-3's
verdicts and figures exactly: sccc_part-eco1 SIGNOFF PASS (+0.707 / +0.131 ns, 41.75 mW), sccc_top-eco1 SIGNOFF OPEN on the
same density rows (+0.223 / +0.137 ns, 247.41 mW), every project check passing.

The fault was reproduced on commit c1a1244 with a plain build folder holding a dummy ``flow_part``: the copy held
``build/flow_part/stages`` from the checkout and a link ``build/flow_part/flow_part`` inside it.

Fix
---

The copy step leaves out ``build/`` and everything below it, whether a folder or a link, and ``.gitignore`` names
``/build``. It removes a copied folder before it lays each link. Run on a clean clone with ``build/`` a plain folder and
again with ``build/`` a link, the copy's ``build/`` held only the two links to the checkout's ``flow_part`` and
``flow_top``. Release 1.3 holds no ECO, so the copy step stays only for a later metal-only change (``eco/README.rst``).
Release 1.2 rebuilds from commit c1a1244 only with ``build/`` a link to a folder elsewhere.
