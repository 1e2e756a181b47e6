decap-1: decap in every gap, and what decap after routing breaks
=================================================================

Release 1.0 left a fifth of the free rows to plain filler, as room for the ECO round, and said that decap placed after
detailed routing breaks the kit's Metal1 rules. Neither had been seen on this design: the Metal1 claim came from the tools'
notes. This record holds the run that looked for it, the flow that replaced the old decap step, and the failure that the old
step hid.

Decap after routing
-------------------

The partition's routed and filled layout of the commit after 89c783a (the old decap step, 30,943 decap cells) was taken, and
every fill_4 and fill_8 in it (4,208 cells) swapped for decap_4 and decap_8 in both the DEF and the GDS, as a decap pass after
routing and fill would leave them. ``signoff run signoff/sccc_part.toml -D final=exp_decap --only drc`` (882 s) gave::

    FAIL  drc          3 of 5 items passed, 882 s
            fail rule/M1Fil.c: 11060 of 'Min. Metal1:filler space to Metal1 is 0.42 um' at (531.38, 644.49) ...
            fail rule/pSD.b: 235 of 'Min. pSD space or notch ... = 0.31' at (862.27, 915.86) ...

No M1.b marker was found. Both failures come from the order of the pass, not from decap beside routed wires:

- M1Fil.c: the Metal1 fill was drawn around the filler cells, whose Metal1 is the rails alone; the decap cells' Metal1 then
  lay within 0.42 um of it. Decap placed before fill, or fill drawn again, has none of these.
- pSD.b: decap_8 is 7 sites wide and fill_8 is 8, so every swap left one empty site between the decap_8 and its right-hand
  neighbour. The marker lines are those single sites: decap_8 at 858.72 to 862.08, decap_4 at 862.56 (row at y 914.94), and
  eleven more of the same pair. An empty site between two cells that carry pSD to their edge leaves a 0.25 um notch.

So a last pass after routing can place decap where it fills a gap exactly, with the remainder in plain filler, and must come
before metal fill. The flow does this in the ECO round (below), before that round's own detailed routing, so the router sees
every decap cell as well.

The repair on routed wires
--------------------------

With the old step (decap before detailed routing, filler after it), the repair on extracted wires that runs after detailed
routing (the post-route hook, see tools/) had every round undone, in release-1 as well, though nothing reported it: a round of
283 hold buffers failed when the placer could not fill a gap of three sites beside a decap cell, and the round was taken back.
The repair takes its room from the spacer cells it finds and fills again with their masters, and with decap alone in the rows
it could not close a gap of one to three sites. The decap step now places plain filler in the narrower gaps at once, and the
same round is kept: hold slack after it 0.138 ns, against 0.064 ns before it. The log lines are in the tools' notes.

Decap in every gap
------------------

The decap step (flow/common/decap_fill.tcl, at both levels, before detailed routing) places decap_8 and then decap_4 from the
left end of every gap of every row, and plain filler takes what is left, which is narrower than decap_4 (1.92 um). The ECO
round takes out every decap and filler cell, repairs, puts each decap cell back where nothing landed, fills the remaining gaps
with decap the same way and then routes; an antenna repair round does the same. The partition's ECO round of this run took out
35,492 decap cells, put 35,344 back and added 70.

The targets script ``decap`` (make targets-part, targets-top) counts every row site by site and fails on a run of plain filler
or empty sites at least as wide as the narrowest decap cell, unless a listed region holds it; none is listed. Its damaged inputs
fail as they must (make targets-bad). On the partition's eco_final.def::

    part: 12498 gaps, 8934 with decap; widest gap without decap 1.44 um at (260.16, 71.82)
    PASS decap part: 93.18 % of free row area in decap, widest plain-filler run 1.44 um against the narrowest decap 1.92 um, no miss

=================================  ====================  ====================
partition                          release-1             this run
=================================  ====================  ====================
decap cells                        30,943                35,683 (35,522 after the ECO round)
free row area in decap             80.6 %                93.2 %
widest plain-filler run            828.48 um             1.44 um
Activ over the die                 40.1 %                40.8 %
=================================  ====================  ====================

The free row area left to plain filler is the one- to three-site gaps between cells. The release-1 column was measured with the
same script on that layout's DEF before the change.
