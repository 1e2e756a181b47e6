targets-3: the project's targets on the revised floorplan
=========================================================

``make targets-part`` and ``make targets-top`` (commit 5eb5a92 and the utilization script of c50ece3) on the
final layouts of part-signoff-4 and top_signoff-4, the drop total on those runs' own reports::

  PASS tm2 part: no TopMetal2 shape in sccc_part (eco_final.gds, layer 134, every datatype)
  PASS spares part: 1.57 % of cell area in 63 clusters, farthest flip-flop 101.7 um
  PASS utilization part: 54.00 % over the core (target 54 %)
  PASS ir_total: VDD 1.862 %, VSS 1.826 % at 1.25 times the workload's power, at most 2.0 % per rail
  PASS tm2 top: no TopMetal2 shape in sccc_top (merged_eco_final.gds, layer 134, every datatype)
  PASS spares top: 2.73 % of cell area in 173 clusters, farthest flip-flop 76.2 um
  FAIL utilization top: 52.17 % over its own area (target 50 %)

The drop total adds, at each partition, the top's drop there (17.70 mV on VDD at u_part0) to the partition's own
(4.65 mV), and compares the worst sum at 1.25 times the power with 2 %; the plain sum of the two levels' worst figures
is 1.94 % (VDD).

The utilization script had counted the band between u_part1 and u_part2 as a 310 um channel; it now counts channels
only between side-by-side partitions, both 40.00 um, and reports the band as placement area. The top's own area
(2.50 mm2: the core less the notch and the partitions) holds 52.2 % after the scan swap. The die is sized from the
synthesized netlist at 50 %, and the band was then raised to 309.9 um for global routing within the 9.7 mm2 goal, so a
die for 50 % would need about 9.8 mm2.
