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


# A cell of the partition's file whose name the top also holds is taken from the top when
# both agree in extent, shapes per layer and child cells. One that differs (the SRAMs share
# inner cell names with other contents) is renamed, so that neither copy changes the other.
shared = []
renamed = []
for cell in list(part.each_cell()):
    if cell.name == PART or not top.has_cell(cell.name):
        continue
    if signature(part, cell) == signature(top, top.cell(cell.name)):
        shared.append(cell)
    else:
        renamed.append(cell.name)
        cell.name = f"{PART}__{cell.name}"

# shared cells keep the top's copy; emptied here, they map onto it and add nothing
for cell in shared:
    cell.clear()

mapping = kdb.CellMapping()
mapping.from_names_full(shell, source)
shell.copy_tree_shapes(source, mapping)


# checks
top_cell = top.top_cell()
parts = sum(1 for inst in top_cell.each_inst() if inst.cell.name == PART)
empty = [cell.name for cell in top.each_cell()
         if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name)]
print(f"shared cells taken from the top: {len(shared)}, renamed: {len(renamed)} {renamed[:10]}")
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
