import argparse
import fnmatch
import json
import math
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

try:
    import klayout.db as kdb
except ImportError:
    import pya as kdb

TECH = Path("ihp-sg13g2/libs.tech/klayout/tech")

# One pattern cell per fill site: an Activ square centred in the site and a GatPoly bar across
# it, both sized per tile. The site is larger than either shape by the filler spacing, so sites
# that touch (also across tiles and across a block's edge) keep their shapes apart.
SITE = 5.0
BAR_WIDTH = 4.2
ACTIV_SIZES = (1.0, 3.8)
BAR_HEIGHTS = (0.7, 4.2)
STEP = 0.1

# A tile that the barred pattern leaves short of Activ (the ring band, channels and halos) takes
# larger Activ squares with no GatPoly bar, since no bar could cover them with its end cap. GatPoly
# has only a global minimum, which the cells and the other tiles meet.
ACTIV_ALONE = 4.58
ALONE_STEP = 0.02

# The kit's filler rules outside its main deck: widths, spaces and the end cap of GatPoly
# filler over Activ filler.
ACTIV_MIN_SPACE = 0.42
POLY_MIN_SPACE = 0.8
END_CAP = 0.18
assert round(SITE - ACTIV_SIZES[1], 3) >= ACTIV_MIN_SPACE
assert round(SITE - max(BAR_WIDTH, BAR_HEIGHTS[1]), 3) >= POLY_MIN_SPACE
assert round(min(BAR_WIDTH, BAR_HEIGHTS[1]) - ACTIV_SIZES[1], 3) >= 2 * END_CAP
assert round(SITE - ACTIV_ALONE, 3) >= ACTIV_MIN_SPACE

FRONT_END = ("Activ.drawing", "GatPoly.drawing", "Cont.drawing", "NWell.drawing", "pSD.drawing",
             "nSD.drawing", "TRANS.drawing", "nBuLay.drawing", "PWell.block")


def kit_file(relative):
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("PDK_ROOT is not set")
    path = Path(root) / TECH / relative
    if not path.is_file():
        sys.exit(f"{path} is missing")
    return path


def kit_layers():
    layers = {}
    tree = ElementTree.parse(kit_file("sg13g2.lyp"))
    for properties in tree.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            layers[name] = (int(layer), int(datatype))
    return layers


def kit_rules():
    rules = json.loads(kit_file("drc/rule_decks/sg13g2_tech_default.json").read_text())["drc_rules"]
    names = ("AFil_c", "AFil_c1", "AFil_d", "AFil_e", "AFil_g3", "AFil_i", "GFil_d", "GFil_e", "GFil_f")
    missing = [name for name in names if name not in rules]
    if missing:
        sys.exit(f"the kit's rule values lack {', '.join(missing)}")
    return {name: float(rules[name]) for name in names}


# keep-out distances of both filler layers from each layer, the larger rule of the two
def clearances(rules):
    return {
        "Activ.drawing": max(rules["AFil_c1"], rules["GFil_d"]),
        "Activ.mask": max(rules["AFil_c1"], rules["GFil_d"]),
        "GatPoly.drawing": max(rules["AFil_c"], rules["GFil_d"]),
        "Cont.drawing": max(rules["AFil_c"], rules["GFil_d"]),
        "pSD.drawing": rules["GFil_d"],
        "nSD.block": rules["GFil_d"],
        "SalBlock.drawing": rules["GFil_d"],
        "NWell.drawing": max(rules["AFil_d"], rules["GFil_e"]),
        "nBuLay.drawing": max(rules["AFil_d"], rules["GFil_e"]),
        "TRANS.drawing": max(rules["AFil_e"], rules["GFil_f"]),
        "PWell.block": rules["AFil_i"],
        "Activ.nofill": 0.0,
        "GatPoly.nofill": 0.0,
        "Activ.filler": POLY_MIN_SPACE,
        "GatPoly.filler": POLY_MIN_SPACE,
    }


def parse_box(text):
    values = [float(value) for value in text.replace(";", ",").split(",")]
    if len(values) != 4 or values[2] <= values[0] or values[3] <= values[1]:
        raise argparse.ArgumentTypeError(f"'{text}' is not x0,y0,x1,y1 in um")
    return values


def arguments():
    # klayout -b -r passes its values as globals (-rd name=value)
    given = globals()
    if "input" in given and isinstance(given["input"], str):
        argv = [given["input"], given["output"]]
        for name in ("activ", "gatpoly", "tile", "top", "area", "name"):
            if name in given:
                argv += [f"--{name}", str(given[name])]
        for box in str(given.get("keepout", "")).split(";"):
            if box.strip():
                argv += ["--keepout", box.strip()]
        for pattern in str(given.get("outline_cells", "")).split():
            argv += ["--outline-cells", pattern]
    else:
        argv = sys.argv[1:]
    parser = argparse.ArgumentParser(prog="fill_frontend.py")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--activ", type=float, default=0.44)
    parser.add_argument("--gatpoly", type=float, default=0.19)
    parser.add_argument("--tile", type=float, default=100.0)
    parser.add_argument("--top")
    parser.add_argument("--area", type=parse_box)
    parser.add_argument("--keepout", type=parse_box, action="append", default=[])
    parser.add_argument("--outline-cells", action="append", default=[])
    parser.add_argument("--name")
    return parser.parse_args(argv)


def snap(value, low, high):
    return round(min(high, max(low, round(value / STEP) * STEP)), 1)


# Activ square for the Activ still missing over the tile's sites; none below half the
# smallest square
def activ_size(need, sites):
    if need <= 0:
        return 0.0
    size = math.sqrt(need / sites)
    if size < ACTIV_SIZES[0] / 2:
        return 0.0
    return snap(size, *ACTIV_SIZES)


# GatPoly bar height; a bar that ends on the square's upper or lower half would break the end
# cap, so it either leaves both ends of the square free or covers the square with the cap
def bar_height(need, sites, square):
    if need <= 0:
        return 0.0
    height = need / (sites * BAR_WIDTH)
    if height < BAR_HEIGHTS[0] / 2:
        return 0.0
    height = snap(height, *BAR_HEIGHTS)
    if square > 0:
        lower = square - 2 * END_CAP - 2 * STEP
        upper = square + 2 * END_CAP + 2 * STEP
        if lower < height < upper:
            height = snap(lower if height - lower < upper - height and lower >= BAR_HEIGHTS[0] else upper,
                          *BAR_HEIGHTS)
    return height


class Filler:
    def __init__(self, layout, top, activ=0.44, gatpoly=0.19, tile=100.0, area=None, keepouts=(),
                 outline_cells=(), name=None):
        self.layout = layout
        self.top = top
        self.activ = activ
        self.gatpoly = gatpoly
        self.tile = tile
        self.area_box = area
        self.keepouts = list(keepouts)
        self.outline_patterns = list(outline_cells)
        self.dbu = layout.dbu
        names = kit_layers()
        rules = kit_rules()
        self.clearance = clearances(rules)
        self.layers = {}
        for layer_name in set(FRONT_END) | set(self.clearance) | {"prBoundary.boundary"}:
            if layer_name not in names:
                sys.exit(f"the kit's layer table has no {layer_name}")
            self.layers[layer_name] = layout.layer(*names[layer_name])
        self.fill_name = name or f"{top.name}_FEOL_FILL"
        if layout.has_cell(self.fill_name):
            sys.exit(f"{top.name} already holds {self.fill_name}")
        self.patterns = {}
        self.outline = {}

    def units(self, value):
        return int(round(value / self.dbu))

    def box(self, values):
        return kdb.Box(*[self.units(value) for value in values])

    # the area to fill: the top cell's own boundary, else its extent
    def area(self):
        if self.area_box:
            return kdb.Region(self.box(self.area_box))
        boundary = kdb.Region(self.top.shapes(self.layers["prBoundary.boundary"]))
        if not boundary.is_empty():
            return boundary.merged()
        return kdb.Region(self.top.bbox())

    # cells that hold front-end layers are placed cells; vias and metal fill are not
    def outline_cells(self):
        front_end = [self.layers[layer_name] for layer_name in FRONT_END]
        cells = set()
        for cell in self.layout.each_cell():
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in self.outline_patterns):
                cells.add(cell.cell_index())
            elif any(not cell.bbox_per_layer(layer).empty() for layer in front_end):
                cells.add(cell.cell_index())
        cells.discard(self.top.cell_index())
        return cells

    def outlines(self, tile, cells):
        region = kdb.Region()
        for inst in self.top.each_touching_inst(tile):
            index = inst.cell_index
            if index not in cells:
                continue
            if index not in self.outline:
                box = inst.cell.bbox_per_layer(self.layers["prBoundary.boundary"])
                self.outline[index] = box if not box.empty() else inst.cell.bbox()
            if inst.is_regular_array():
                region.insert(inst.bbox())
            else:
                region.insert(self.outline[index].transformed(inst.cplx_trans))
        return region

    def shapes(self, name, box):
        iterator = kdb.RecursiveShapeIterator(self.layout, self.top, self.layers[name], box, False)
        return kdb.Region(iterator)

    def existing(self, names, tile):
        region = kdb.Region()
        for name in names:
            region += self.shapes(name, tile)
        return (region & kdb.Region(tile)).area() * self.dbu * self.dbu

    def pattern(self, square, bar):
        key = (square, bar)
        if key not in self.patterns:
            name = f"{self.fill_name}_A{square * 100:03.0f}_G{bar * 10:02.0f}"
            cell = self.layout.create_cell(name)
            site = self.units(SITE)
            if square > 0:
                inset = self.units((SITE - square) / 2)
                cell.shapes(self.layers["Activ.filler"]).insert(kdb.Box(inset, inset, site - inset, site - inset))
            if bar > 0:
                inset_x = self.units((SITE - BAR_WIDTH) / 2)
                inset_y = self.units((SITE - bar) / 2)
                cell.shapes(self.layers["GatPoly.filler"]).insert(
                    kdb.Box(inset_x, inset_y, site - inset_x, site - inset_y))
            self.patterns[key] = cell.cell_index()
        return self.patterns[key]

    def run(self):
        area = self.area()
        for box in self.keepouts:
            area -= kdb.Region(self.box(box))
        cells = self.outline_cells()
        fill = self.layout.create_cell(self.fill_name)
        slot = self.layout.create_cell(f"{self.fill_name}_SITE")
        site = self.units(SITE)
        site_box = kdb.Box(0, 0, site, site)
        scratch = self.layout.create_cell(f"{self.fill_name}_SCRATCH")
        reach = self.units(max(self.clearance.values()) + 0.5)

        tile = self.units(self.tile)
        extent = area.bbox()
        x0 = extent.left // site * site
        y0 = extent.bottom // site * site
        counts = {"tiles": 0, "sites": 0, "alone": 0, "short_activ": 0, "short_gatpoly": 0}
        fill_area = {"Activ": 0.0, "GatPoly": 0.0}
        for ty in range(y0, extent.top, tile):
            for tx in range(x0, extent.right, tile):
                tile_box = kdb.Box(tx, ty, tx + tile, ty + tile)
                owned = area & kdb.Region(tile_box)
                if owned.is_empty():
                    continue
                free = owned - self.outlines(tile_box, cells)
                if free.sized(-(site // 2 - 1)).is_empty():
                    continue
                search = tile_box.enlarged(reach, reach)
                for name, distance in self.clearance.items():
                    nearby = self.shapes(name, search)
                    if not nearby.is_empty():
                        free -= nearby.sized(self.units(distance)) if distance > 0 else nearby
                if free.is_empty():
                    continue

                # sites on one grid over the whole layout
                scratch.clear()
                scratch.fill_region(free, slot.cell_index(), site_box, kdb.Vector(site, 0), kdb.Vector(0, site),
                                    kdb.Point(0, 0), None, kdb.Vector(), None)
                positions = [trans for inst in scratch.each_inst() for trans in inst.cell_inst.each_trans()]
                if not positions:
                    continue
                sites = len(positions)
                tile_area = owned.area() * self.dbu * self.dbu
                need_activ = self.activ * tile_area - self.existing(("Activ.drawing", "Activ.mask", "Activ.filler"), tile_box)
                need_poly = self.gatpoly * tile_area - self.existing(("GatPoly.drawing", "GatPoly.filler"), tile_box)
                square = activ_size(need_activ, sites)
                bar = bar_height(need_poly, sites, square)
                counts["tiles"] += 1
                if need_activ > sites * ACTIV_SIZES[1] ** 2:
                    square = min(ACTIV_ALONE, math.sqrt(need_activ / sites))
                    square = round(math.floor(square / ALONE_STEP + 1e-9) * ALONE_STEP, 2)
                    bar = 0.0
                    counts["alone"] += 1
                if need_activ > sites * ACTIV_ALONE ** 2:
                    counts["short_activ"] += 1
                if need_poly > sites * BAR_WIDTH * BAR_HEIGHTS[1]:
                    counts["short_gatpoly"] += 1
                if square == 0 and bar == 0:
                    continue
                pattern = self.pattern(square, bar)
                for trans in positions:
                    fill.insert(kdb.CellInstArray(pattern, trans))
                counts["sites"] += sites
                fill_area["Activ"] += sites * square * square
                fill_area["GatPoly"] += sites * BAR_WIDTH * bar

        self.layout.delete_cell(scratch.cell_index())
        self.layout.delete_cell(slot.cell_index())
        self.top.insert(kdb.CellInstArray(fill.cell_index(), kdb.Trans()))
        print(f"front-end fill of {self.top.name}: {counts['sites']} sites in {counts['tiles']} tiles of "
              f"{self.tile:g} um with room, {len(self.patterns)} patterns, "
              f"Activ {fill_area['Activ']:.0f} um2, GatPoly {fill_area['GatPoly']:.0f} um2")
        print(f"aim Activ {self.activ:.0%}, GatPoly {self.gatpoly:.0%}: {counts['alone']} tiles with Activ alone, "
              f"tiles short of it at the densest pattern {counts['short_activ']} (Activ), {counts['short_gatpoly']} (GatPoly)")
        return counts


def main():
    options = arguments()
    started = time.time()
    layout = kdb.Layout()
    layout.read(options.input)
    if options.top:
        top = layout.cell(options.top)
        if top is None:
            sys.exit(f"{options.input} has no cell {options.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"{options.input} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    Filler(layout, top, options.activ, options.gatpoly, options.tile, options.area, options.keepout,
           options.outline_cells, options.name).run()
    layout.write(options.output)
    print(f"wrote {options.output} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
