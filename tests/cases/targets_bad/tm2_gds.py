# two small layouts of a level: clean.gds with wires up to TopMetal1, and
# bad.gds that adds TopMetal2 lines, of which only the first pair breaks TM2.bR
import os
import sys
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts" / "targets"))
from tm2 import kit_layers  # noqa: E402

layers = kit_layers(Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)


def write(path, boxes):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("sccc_part")
    for name, (left, bottom, right, top) in boxes:
        index = layout.layer(kdb.LayerInfo(*layers[name]))
        cell.shapes(index).insert(kdb.DBox(left, bottom, right, top))
    layout.write(str(path))


clean = [("Metal5.drawing", (0, 0, 2, 300)), ("TopMetal1.drawing", (10, 0, 20, 300))]
top_metal2 = [
    # 10 um lines 4 um apart along 100 um
    ("TopMetal2.drawing", (100, 0, 110, 100)),
    ("TopMetal2.drawing", (114, 0, 124, 100)),
    # 6 um apart
    ("TopMetal2.drawing", (200, 0, 210, 100)),
    ("TopMetal2.drawing", (216, 0, 226, 100)),
    # 4 um apart along 40 um only
    ("TopMetal2.drawing", (300, 0, 310, 40)),
    ("TopMetal2.drawing", (314, 0, 324, 40)),
]
write(out / "clean.gds", clean)
write(out / "bad.gds", clean + top_metal2)
print(f"layouts written to {out}")
