#!/usr/bin/env python3
# four rows of cells, decap and filler, clean and damaged, with listed-region
# files. In the clean copy every gap holds decap or is narrower than a
# decap_4, and a hard placement blockage cuts the last row. The damaged copy
# puts a fill_8 alone between two cells in row 1 and leaves five sites empty
# in row 2.
import sys
from pathlib import Path

from def_text import write_def

SITE_W = 0.48
ROW_H = 3.78
X0 = 4.8
Y0 = 3.78
SITES = {"sg13g2_inv_1": 3, "sg13g2_nand2_1": 4, "sg13g2_buf_1": 4, "sg13g2_decap_4": 4, "sg13g2_decap_8": 7,
         "sg13g2_fill_1": 1, "sg13g2_fill_2": 2, "sg13g2_fill_4": 4, "sg13g2_fill_8": 8}

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)


def level(damaged):
    # a number stands for that many empty sites
    rows = [
        ["inv_1", "decap_4", "nand2_1", "fill_2", "fill_1", "buf_1", "decap_8", "fill_1", "inv_1",
         "decap_4", "fill_2", "decap_4", "nand2_1", "fill_1", 2, "inv_1"],
        ["decap_8", "inv_1"] + (["fill_8"] if damaged else ["fill_1", "fill_2"])
        + ["nand2_1", "decap_4", "decap_8", "buf_1", "fill_2", 1, "decap_4"],
        ["inv_1", "decap_4"] + ([5] if damaged else ["decap_4", "fill_1"]) + ["buf_1"],
        ["buf_1", 20, "decap_4", "inv_1"],
    ]
    components = []
    for number, cells in enumerate(rows):
        site = 0
        for cell in cells:
            if isinstance(cell, int):
                site += cell
                continue
            master = f"sg13g2_{cell}"
            components.append((f"r{number}_s{site}", master, X0 + site * SITE_W, Y0 + number * ROW_H))
            site += SITES[master]
    widths = [sum(cell if isinstance(cell, int) else SITES[f"sg13g2_{cell}"] for cell in cells) for cells in rows]
    blockage = (X0 + 4 * SITE_W, Y0 + 3 * ROW_H, X0 + 24 * SITE_W, Y0 + 4 * ROW_H)
    return components, [(X0, Y0 + number * ROW_H, width) for number, width in enumerate(widths)], [blockage]


for variant in ("clean", "bad"):
    components, rows, blockages = level(variant == "bad")
    write_def(out / f"{variant}.def", "decap_case", (30, 30), components, rows=rows, blockages=blockages)

# listed regions: both misses, only the empty run (and half the fill_8 one),
# and a line without its cause
fill_run = (X0 + 10 * SITE_W, Y0 + ROW_H, X0 + 18 * SITE_W, Y0 + 2 * ROW_H)
empty_run = (X0 + 7 * SITE_W, Y0 + 2 * ROW_H, X0 + 12 * SITE_W, Y0 + 3 * ROW_H)


def box(x0, y0, x1, y1):
    return f"{x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}"


(out / "listed.txt").write_text(
    "# level x0 y0 x1 y1 cause\n"
    f"part {box(fill_run[0] - 1, fill_run[1], fill_run[2] + 1, fill_run[3])} room for hold buffers\n"
    f"part {box(*empty_run)}  clock tree spare sites   # kept empty\n"
    "top 0 0 30 30 another level\n\n")
(out / "partial.txt").write_text(
    f"part {box(fill_run[0], fill_run[1], fill_run[0] + 2, fill_run[3])} half of the run\n"
    f"part {box(*empty_run)} clock tree spare sites\n")
(out / "garbled.txt").write_text(f"part {box(*empty_run)}\n")
(out / "empty.txt").write_text("")
print(f"DEFs and listed regions written to {out}")
