import argparse
import importlib.util
import re
import sys
from pathlib import Path

import klayout.db as kdb

PART = "sccc_part"
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")

parser = argparse.ArgumentParser(prog="merge.py")
parser.add_argument("top_gds")
parser.add_argument("part_gds")
parser.add_argument("out_gds")
parser.add_argument("--def", dest="def_path")
parser.add_argument("--keepout", action="append", default=[])
parser.add_argument("--no-frontend-fill", action="store_true")
arguments = parser.parse_args()
top_path, part_path, out_path = arguments.top_gds, arguments.part_gds, arguments.out_gds

top = kdb.Layout()
top.read(top_path)
part = kdb.Layout()
part.read(part_path)

if abs(top.dbu - part.dbu) > 1e-9:
    sys.exit(f"database units differ: {top.dbu} and {part.dbu}")
for layout, path in ((top, top_path), (part, part_path)):
    if not layout.has_cell(PART):
        sys.exit(f"{path} has no cell {PART}")
shell = top.cell(PART)
if not shell.is_empty():
    sys.exit(f"{PART} is not empty in {top_path}")
source = part.cell(PART)
if source.is_empty():
    sys.exit(f"{PART} is empty in {part_path}")

def signature(layout, cell):
    shapes = []
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes.append((info.layer, info.datatype, count))
    children = sorted(layout.cell(inst.cell_index).name for inst in cell.each_inst())
    return str(cell.bbox()), sorted(shapes), children


# The partition's file is read into the top's layout, each of its cells taking the place of
# the top's cell of the same name: the empty shell of the partition, and standard cells whose
# copies agree in extent, shapes per layer and child cells. Where a name stands for other
# contents (the SRAMs share inner cell names), the top's cell is renamed first, so that both
# the top's banks and the partition stay exactly as their own files hold them.
shared = []
renamed = []
for cell in list(part.each_cell()):
    if cell.name == PART or not top.has_cell(cell.name):
        continue
    if signature(part, cell) == signature(top, top.cell(cell.name)):
        shared.append(cell.name)
    else:
        renamed.append(cell.name)
        top.cell(cell.name).name = f"sccc_top__{cell.name}"

options = kdb.LoadLayoutOptions()
options.cell_conflict_resolution = kdb.LoadLayoutOptions.OverwriteCell
top.read(part_path, options)
shell = top.cell(PART)

# checks
top_cell = top.top_cell()
parts = sum(1 for inst in top_cell.each_inst() if inst.cell.name == PART)
empty = [cell.name for cell in top.each_cell()
         if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name)]
print(f"cells in both files taken from the partition: {len(shared)}, top cells renamed: {len(renamed)} {renamed[:10]}")
print(f"top cell {top_cell.name}: {parts} instances of {PART}, {top.cells()} cells in all")
if parts != 4:
    sys.exit(f"expected 4 instances of {PART}, found {parts}")
if empty:
    sys.exit(f"empty cells left: {empty[:20]}")
if shell.bbox().empty():
    sys.exit(f"{PART} is still empty")
print(f"{PART} extent {shell.dbbox()}")


# The notch is the hard placement blockage in the die's upper right corner of the top's DEF,
# the same one the metal fill is taken out of.
def notch(def_path):
    if not def_path.is_file():
        sys.exit(f"{def_path} is missing, give the notch with --keepout")
    units = die = None
    boxes = []
    section = False
    with def_path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "BLOCKAGES":
                section = True
            elif words[:2] == ["END", "BLOCKAGES"]:
                break
            elif section and "PLACEMENT" in words and "SOFT" not in words and "PARTIAL" not in words and "RECT" in words:
                numbers = [float(word) for word in words[words.index("RECT"):] if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                boxes.append(numbers[:4])
    if units is None or die is None:
        sys.exit(f"{def_path}: no UNITS or DIEAREA")
    corner = [box for box in boxes if box[2] == die[2] and box[3] == die[3] and box[0] > die[0]]
    if len(corner) != 1:
        sys.exit(f"{def_path}: {len(corner)} hard placement blockages in the die's upper right corner, expected one")
    return ",".join(f"{value / units:.3f}" for value in corner[0])


# front-end fill over the top's own area, in its channels and around its cells, banks and
# partitions (which bring their own), never in the notch. Each 100 um tile aims at the kit's
# largest Activ share of an 800 um window, so that no window can pass it, since the global Activ
# density is short with the empty notch in the rectangle.
if not arguments.no_frontend_fill:
    keepouts = arguments.keepout or [notch(Path(arguments.def_path or Path(top_path).with_suffix(".def")))]
    print(f"front-end fill kept out of {keepouts}")
    spec = importlib.util.spec_from_file_location("fill_frontend",
                                                  Path(__file__).resolve().parent.parent / "common" / "fill_frontend.py")
    frontend = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(frontend)
    frontend.Filler(top, top_cell, activ=frontend.kit_rules()["AFil_g3"], keepouts=[frontend.parse_box(box) for box in keepouts]).run()

top.write(out_path)
print(f"wrote {out_path}")
