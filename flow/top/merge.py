import re
import sys

import klayout.db as kdb

top_path, part_path, out_path = sys.argv[1:4]
PART = "sccc_part"
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")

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
top.write(out_path)
print(f"wrote {out_path}")
