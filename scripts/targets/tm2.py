import json
import os
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as kdb


class Failure(Exception):
    pass


# layers by name from the kit's layer properties, e.g. TopMetal2.drawing -> (134, 0)
def kit_layers(path):
    if not path.is_file():
        raise Failure(f"layer map {path} is missing")
    layers = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")[:2]
        if layer.strip().isdigit() and datatype.strip().isdigit():
            layers[name] = (int(layer), int(datatype))
    return layers


def kit_rules(path):
    if not path.is_file():
        raise Failure(f"rule values {path} are missing")
    rules = json.loads(path.read_text()).get("drc_rules", {})
    try:
        return {key: float(rules[key]) for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr")}
    except KeyError as key:
        raise Failure(f"{path} has no rule {key}")


def region(layout, cell, layer):
    index = layout.find_layer(kdb.LayerInfo(*layer))
    if index is None:
        return kdb.Region()
    return kdb.Region(cell.begin_shapes_rec(index))


def main(argv):
    if len(argv) != 3:
        raise Failure("usage: tm2.py LEVEL GDS")
    level, gds = argv[1], Path(argv[2])
    if "PDK_ROOT" not in os.environ:
        raise Failure("PDK_ROOT is not set")
    tech = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech"
    layers = kit_layers(tech / "sg13g2.lyp")
    rules = kit_rules(tech / "drc/rule_decks/sg13g2_tech_default.json")
    top_metal2 = {name: layer for name, layer in layers.items() if name.startswith("TopMetal2.")}
    for needed in ("TopMetal2.drawing", "IND.drawing"):
        if needed not in layers:
            raise Failure(f"the kit's layer map has no {needed}")

    if not gds.is_file():
        raise Failure(f"{level} GDS {gds} is missing")
    layout = kdb.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    design = f"sccc_{level}"
    if len(tops) == 1:
        top = tops[0]
    elif layout.has_cell(design):
        top = layout.cell(design)
    else:
        raise Failure(f"{gds} has {len(tops)} top cells and no {design}")

    # every purpose of the layer counts, fill and pins included
    counts = {}
    for name, layer in sorted(top_metal2.items(), key=lambda pair: pair[1]):
        index = layout.find_layer(kdb.LayerInfo(*layer))
        if index is None:
            continue
        shapes = sum(1 for _ in top.begin_shapes_rec(index))
        if shapes:
            counts[name] = shapes
            print(f"{name} {layer[0]}/{layer[1]}: {shapes} shapes")
    total = sum(counts.values())
    if not total:
        return f"no TopMetal2 shape in {top.name} ({gds.name}, layer {layers['TopMetal2.drawing'][0]}, every datatype)"

    # TM2.bR as the kit's deck words it, with shielding off. The deck runs the check shielded,
    # and the wide parts, which lie on the drawn lines, then shield every pair, so it never
    # reports. No shape fits into a gap under 5 um with room on both sides, so turning
    # shielding off loses nothing real.
    dbu = layout.dbu
    drawn = region(layout, top, layers["TopMetal2.drawing"])
    drawn.merge()
    wide = (drawn - region(layout, top, layers["IND.drawing"]))
    half = round(rules["TM2_bR_w"] / 2 / dbu)
    wide = wide.sized(-half).sized(half)
    spacing = round(rules["TM2_bR"] / dbu)
    run = round((rules["TM2_bR_cr"] + 0.001) / dbu)
    as_deck = drawn.separation_check(wide, spacing, False, kdb.Region.Euclidian, None, run, None, True)
    pairs = drawn.separation_check(wide, spacing, False, kdb.Region.Euclidian, None, run, None, False)
    markers = sorted({(box.left, box.bottom, box.right, box.top) for box in (pair.bbox() for pair in pairs.each())})
    for left, bottom, right, top_edge in markers[:10]:
        print(f"TM2.bR marker at ({left * dbu:.2f}, {bottom * dbu:.2f}) ({right * dbu:.2f}, {top_edge * dbu:.2f})")
    print(f"TM2.bR as the deck runs it (shielded): {as_deck.count()} markers")
    rule = (f"TM2.bR ({rules['TM2_bR']:g} um between lines over {rules['TM2_bR_w']:g} um wide "
            f"along {rules['TM2_bR_cr']:g} um): {len(markers)} violating pairs on {drawn.count()} drawn shapes")
    raise Failure(f"{total} TopMetal2 shapes in {top.name}; {rule}")


if __name__ == "__main__":
    try:
        verdict = main(sys.argv)
    except Failure as failure:
        print(f"FAIL tm2 {sys.argv[1] if len(sys.argv) > 1 else ''}: {failure}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL tm2 {sys.argv[1] if len(sys.argv) > 1 else ''}: crashed: {error!r}")
        sys.exit(1)
    print(f"PASS tm2 {sys.argv[1]}: {verdict}")
