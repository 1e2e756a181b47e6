#!/usr/bin/env python3
# a top level of four 100 um partitions, two on the left leg and two more
# along the bottom, and a notch in the upper right corner. The clean copy has
# 40 um channels and cells for 50 % of the own area; the damaged one widens the
# channel from u_part1 to u_part2 to 60 um and holds 3/4 of those cells.
import sys
from pathlib import Path

from def_text import write_def

SITE_W = 0.48
ROW_H = 3.78
BUFFER_AREA = 12.0 * 3.78
PART = 100.0

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
(out / "sccc_part.lef").write_text(
    "VERSION 5.8 ;\nMACRO sccc_part\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n"
    f"  SIZE {PART} BY {PART} ;\nEND sccc_part\nEND LIBRARY\n")

margin = 20.0
sites = 1167
rows = 122
core_w = sites * SITE_W
core_h = rows * ROW_H
die = (core_w + 2 * margin, core_h + 2 * margin)
notch = (420.0, 250.0, die[0], die[1])
core_area = core_w * core_h
notch_area = (margin + core_w - notch[0]) * (margin + core_h - notch[1])
own_area = core_area - notch_area - 4 * PART * PART
buffers = round(0.5 * own_area / BUFFER_AREA)

for variant, channel, count in (("clean", 40.0, buffers), ("bad", 60.0, buffers * 3 // 4)):
    components = [
        ("u_part1", "sccc_part", margin, margin),
        ("u_part0", "sccc_part", margin, margin + PART + 40.0),
        ("u_part2", "sccc_part", margin + PART + channel, margin),
        ("u_part3", "sccc_part", margin + 2 * PART + channel + 40.0, margin),
    ]
    components += [(f"u_buf_{index}", "sg13g2_buf_16", 200, 300) for index in range(count)]
    write_def(out / f"{variant}.def", "sccc_top", die, components,
              rows=[(margin, margin + index * ROW_H, sites) for index in range(rows)], blockages=[notch])
print(f"DEFs written to {out}: own area {own_area:.0f} um2, {buffers} buffers for 50 %")
