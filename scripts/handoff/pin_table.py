#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TOLERANCE = 0.005
INTERFACES = (
    ("Core clock and reset", r"(clk|rst_n)$"),
    ("LLR stream", r"llr_"),
    ("Decision stream", r"dec_"),
    ("Register ring", r"ring_"),
    ("Scan and test", r"(scan_|test_mode)"),
)
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


class Fault(Exception):
    pass


# abstract

def read_lef(path, macro):
    if not path.is_file():
        raise Fault(f"abstract {path} is missing")
    words = re.sub(r"#[^\n]*", "", path.read_text(errors="replace")).replace(";", " ; ").split()
    position = 0
    size = None
    pins = {}
    obstructions = []
    found = False

    def rects_until(end_words):
        nonlocal position
        shapes = []
        layer = None
        while position < len(words) and words[position] not in end_words:
            word = words[position]
            if word == "LAYER":
                layer = words[position + 1]
                position += 2
            elif word == "RECT":
                try:
                    values = [float(value) for value in words[position + 1:position + 5]]
                except ValueError:
                    raise Fault(f"{path}: unparsed RECT near word {position}")
                shapes.append((layer, tuple(values)))
                position += 5
            else:
                position += 1
        return shapes

    while position < len(words):
        word = words[position]
        if word == "MACRO" and words[position + 1] == macro:
            found = True
            position += 2
            while position < len(words) and not (words[position] == "END" and words[position + 1] == macro):
                word = words[position]
                if word == "SIZE":
                    size = (float(words[position + 1]), float(words[position + 3]))
                    position += 4
                elif word == "PIN":
                    name = words[position + 1]
                    position += 2
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    while not (words[position] == "END" and words[position + 1] == name):
                        if words[position] == "DIRECTION":
                            pin["direction"] = words[position + 1]
                        elif words[position] == "USE":
                            pin["use"] = words[position + 1]
                        elif words[position] == "PORT":
                            position += 1
                            pin["shapes"] += rects_until({"END"})
                        position += 1
                    pins[name] = pin
                    position += 2
                elif word == "OBS":
                    position += 1
                    obstructions += rects_until({"END"})
                else:
                    position += 1
        position += 1
    if not found:
        raise Fault(f"{path} defines no macro {macro}")
    if size is None:
        raise Fault(f"{path}: macro {macro} has no SIZE")
    return size, pins, obstructions


# outline: the die's rectangle less the one rectangle at its upper right that no blockage covers

def notch_from(size, obstructions):
    width, height = size
    layers = {}
    for layer, rect in obstructions:
        layers.setdefault(layer, []).append(rect)
    if not layers:
        raise Fault("the abstract has no blockage, so it gives no outline")
    notches = {}
    for layer, rects in layers.items():
        xs = sorted({0.0, width, *[value for rect in rects for value in (rect[0], rect[2])]})
        ys = sorted({0.0, height, *[value for rect in rects for value in (rect[1], rect[3])]})
        open_cells = []
        for x0, x1 in zip(xs, xs[1:]):
            for y0, y1 in zip(ys, ys[1:]):
                middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                if not any(r[0] <= middle[0] <= r[2] and r[1] <= middle[1] <= r[3] for r in rects):
                    open_cells.append((x0, y0, x1, y1))
        if not open_cells:
            raise Fault(f"the abstract blocks the whole die on {layer}, so the notch is not left open")
        box = (min(c[0] for c in open_cells), min(c[1] for c in open_cells),
               max(c[2] for c in open_cells), max(c[3] for c in open_cells))
        area = sum((c[2] - c[0]) * (c[3] - c[1]) for c in open_cells)
        if abs(area - (box[2] - box[0]) * (box[3] - box[1])) > 1e-3:
            raise Fault(f"the open area on {layer} is not one rectangle")
        if abs(box[2] - width) > TOLERANCE or abs(box[3] - height) > TOLERANCE:
            raise Fault(f"the open rectangle on {layer} ({box}) is not at the die's upper right corner")
        notches[layer] = box
    boxes = set(notches.values())
    if len(boxes) != 1:
        raise Fault(f"the layers leave different notches open: {notches}")
    return boxes.pop(), sorted(layers)


def read_def(path):
    if not path.is_file():
        raise Fault(f"layout {path} is missing")
    units = None
    die = None
    notch = None
    pins = {}
    section = None
    current = None
    done = set()
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                die = values
            elif words[0] in ("PINS", "BLOCKAGES") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("PINS", "BLOCKAGES"):
                section = None
                done.add(words[1])
                if done == {"PINS", "BLOCKAGES"}:
                    break
            elif section == "BLOCKAGES" and "PLACEMENT" in words and "SOFT" not in words and "RECT" in words:
                values = [float(value) for value in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                if die and values[2] >= die[2] and values[3] >= die[3]:
                    notch = values
            elif section == "PINS":
                if words[0] == "-":
                    current = {"name": words[1], "shapes": [], "place": None, "use": "SIGNAL"}
                    pins[words[1]] = current
                if current is None:
                    continue
                if "USE" in words:
                    current["use"] = words[words.index("USE") + 1]
                if "LAYER" in words:
                    layer = words[words.index("LAYER") + 1]
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    current["shapes"].append((layer, [float(value) for point in points for value in point]))
                if "PLACED" in words or "FIXED" in words:
                    match = re.search(r"(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                    current["place"] = (float(match.group(2)), float(match.group(3)), match.group(4))
    if units is None or die is None:
        raise Fault(f"{path} has no UNITS or DIEAREA")
    scale = 1 / units
    placed = {}
    for name, pin in pins.items():
        if pin["place"] is None:
            raise Fault(f"{path}: pin {name} is not placed")
        x, y, orientation = pin["place"]
        shapes = []
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            corners = [orient(px, py, orientation) for px, py in ((x0, y0), (x1, y1))]
            shapes.append((layer, (round((x + min(c[0] for c in corners)) * scale, 4),
                                   round((y + min(c[1] for c in corners)) * scale, 4),
                                   round((x + max(c[0] for c in corners)) * scale, 4),
                                   round((y + max(c[1] for c in corners)) * scale, 4))))
        placed[name] = {"use": pin["use"], "shapes": shapes}
    return ([value * scale for value in die], [value * scale for value in notch] if notch else None, placed)


def orient(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def compare_layout(size, notch, pins, layout):
    die, layout_notch, layout_pins = layout
    if abs(die[2] - size[0]) > TOLERANCE or abs(die[3] - size[1]) > TOLERANCE:
        raise Fault(f"the abstract is {size[0]} x {size[1]} um, the layout's die {die[2]} x {die[3]} um")
    if layout_notch is None:
        raise Fault("the layout has no hard placement blockage at the die's upper right corner")
    if any(abs(a - b) > TOLERANCE for a, b in zip(layout_notch, notch)):
        raise Fault(f"the abstract leaves {notch} open, the layout's notch is {layout_notch}")
    signal = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    layout_signal = {name for name, pin in layout_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if signal != layout_signal:
        extra = sorted(signal ^ layout_signal)
        raise Fault(f"the abstract and the layout differ in pins: {', '.join(extra[:5])}")
    for name in sorted(signal):
        ours = sorted(pins[name]["shapes"])
        theirs = sorted(layout_pins[name]["shapes"])
        same = len(ours) == len(theirs) and all(
            a[0] == b[0] and all(abs(p - q) <= TOLERANCE for p, q in zip(a[1], b[1])) for a, b in zip(ours, theirs))
        if not same:
            raise Fault(f"pin {name} differs between the abstract {ours} and the layout {theirs}")


# pins on the outline

# A pin on the notch's edges may sit a little inside the L, since the notch is no die edge and
# the pin must lie on the top's own tracks; the inset is given with the edge.
def edge_of(rect, size, notch, notch_inset):
    width, height = size
    x0, y0, x1, y1 = rect
    if x1 > notch[0] + TOLERANCE and y1 > notch[1] + TOLERANCE:
        raise Fault(f"shape {rect} reaches into the notch")
    candidates = [
        ("bottom", y0, (x0 + x1) / 2, TOLERANCE),
        ("left", x0, (y0 + y1) / 2, TOLERANCE),
        ("top", height - y1, (x0 + x1) / 2, TOLERANCE),
        ("right", width - x1, (y0 + y1) / 2, TOLERANCE),
    ]
    if y1 >= notch[1] - TOLERANCE:
        candidates.append(("notch, vertical", notch[0] - x1, (y0 + y1) / 2, notch_inset))
    if x1 >= notch[0] - TOLERANCE:
        candidates.append(("notch, horizontal", notch[1] - y1, (x0 + x1) / 2, notch_inset))
    touching = [(gap, edge, place) for edge, gap, place, limit in candidates if -TOLERANCE <= gap <= limit]
    if not touching:
        return None
    gap, edge, place = min(touching)
    if gap > TOLERANCE:
        edge = f"{edge}, {gap:.2f} inside"
    return edge, place


def axis(edge):
    return "y" if edge.startswith(("left", "right", "notch, vertical")) else "x"


def interface(name):
    for label, pattern in INTERFACES:
        if re.match(pattern, name):
            return label
    return "Other"


def split_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_rows(size, notch, pins, notch_inset):
    placed = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise Fault(f"pin {name} has no shape")
        layer, rect = pin["shapes"][0]
        found = edge_of(rect, size, notch, notch_inset)
        if found is None:
            raise Fault(f"pin {name} at {rect} does not lie on exactly one edge of the outline")
        bus, bit = split_bus(name)
        placed.append({"name": name, "bus": bus, "bit": bit, "direction": DIRECTIONS.get(pin["direction"], "?"),
                       "layer": layer, "edge": found[0], "place": found[1],
                       "shape": (round(rect[2] - rect[0], 3), round(rect[3] - rect[1], 3))})
    buses = {}
    for pin in placed:
        buses.setdefault(pin["bus"], []).append(pin)
    rows = []
    for bus, members in buses.items():
        members.sort(key=lambda pin: -1 if pin["bit"] is None else pin["bit"])
        same = len({(pin["edge"], pin["layer"], pin["direction"], pin["shape"]) for pin in members}) == 1
        steps = {round(b["place"] - a["place"], 3) for a, b in zip(members, members[1:])}
        if len(members) > 1 and same and len(steps) == 1 and steps != {0.0}:
            first, last = members[0], members[-1]
            step = steps.pop()
            place = (f"{axis(first['edge'])} {first['place']:,.2f} (bit {first['bit']}) to {last['place']:,.2f} "
                     f"(bit {last['bit']}), pitch {abs(step):.2f}")
            rows.append((interface(bus), f"{bus}[{last['bit']}:{first['bit']}]", first, place))
        else:
            for pin in members:
                rows.append((interface(bus), pin["name"], pin, f"{axis(pin['edge'])} {pin['place']:,.2f}"))
    order = [label for label, _ in INTERFACES] + ["Other"]
    rows.sort(key=lambda row: (order.index(row[0]), row[2]["edge"], row[2]["place"]))
    return rows


def supply_rows(pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = Counter(layer for layer, _ in pin["shapes"])
        for layer in sorted(layers):
            rects = [rect for shape_layer, rect in pin["shapes"] if shape_layer == layer]
            vertical = sum(1 for r in rects if r[3] - r[1] > r[2] - r[0]) >= len(rects) / 2
            centres = sorted(((r[0] + r[2]) / 2 if vertical else (r[1] + r[3]) / 2) for r in rects)
            widths = Counter(round((r[2] - r[0]) if vertical else (r[3] - r[1]), 3) for r in rects)
            pitches = Counter(round(b - a, 2) for a, b in zip(centres, centres[1:]))
            spans = Counter((round(r[1], 2), round(r[3], 2)) if vertical else (round(r[0], 2), round(r[2], 2))
                            for r in rects)
            along = "y" if vertical else "x"
            rows.append({
                "rail": name, "layer": layer, "count": len(rects),
                "direction": "vertical" if vertical else "horizontal",
                "width": ", ".join(f"{width:g}" for width in sorted(widths)),
                "pitch": f"{pitches.most_common(1)[0][0]:g}" if pitches else "",
                "centres": f"{'x' if vertical else 'y'} {centres[0]:,.2f} to {centres[-1]:,.2f}",
                "spans": "; ".join(f"{count} from {along} {low:,.2f} to {high:,.2f}"
                                   for (low, high), count in sorted(spans.items())),
            })
    return rows


# output

def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    return lines


def escape(text):
    return re.sub(r"_(?=\W|$)", r"\\_", str(text))


def main():
    parser = argparse.ArgumentParser(description="Write the integration notes' outline and pin tables from the top's abstract.")
    parser.add_argument("--lef", type=Path, default=Path("build/handoff/sccc_top.lef"))
    parser.add_argument("--def", dest="layout", type=Path, help="the top's final DEF, to compare the abstract with")
    parser.add_argument("--macro", default="sccc_top")
    parser.add_argument("--notch-inset", type=float, default=2.0, help="how far inside the notch's edges a pin may sit (um)")
    parser.add_argument("--note", help="a sentence on which run the abstract comes from")
    parser.add_argument("--outline-out", type=Path, default=Path("doc/integration_outline.rst"))
    parser.add_argument("--pins-out", type=Path, default=Path("doc/integration_pins.rst"))
    arguments = parser.parse_args()

    try:
        size, pins, obstructions = read_lef(arguments.lef, arguments.macro)
        notch, blocked = notch_from(size, obstructions)
        if arguments.layout:
            compare_layout(size, notch, pins, read_def(arguments.layout))
        rows = pin_rows(size, notch, pins, arguments.notch_inset)
        supplies = supply_rows(pins)
    except Fault as fault:
        print(f"pin_table: FAIL {fault}")
        return 1

    width, height = size
    notch_width, notch_height = width - notch[0], height - notch[1]
    l_area = width * height - notch_width * notch_height
    stamp = f".. generated by scripts/handoff/pin_table.py from {arguments.lef.name}, do not edit"
    note = [arguments.note, ""] if arguments.note else []
    compared = (f"The abstract was compared with the layout {arguments.layout.name}: die, notch and every signal pin agree."
                if arguments.layout else "The abstract was not compared with a layout.")

    corners = [("lower left", 0.0, 0.0), ("lower right", width, 0.0), ("right edge, below the notch", width, notch[1]),
               ("inner corner of the notch", notch[0], notch[1]), ("top edge, left of the notch", notch[0], height),
               ("upper left", 0.0, height)]
    outline = [stamp, ""] + note + [
        f"The bounding rectangle is {width:,.2f} x {height:,.2f} um ({width * height / 1e6:.3f} mm2). The notch is "
        f"{notch_width:,.2f} x {notch_height:,.2f} um, {100 * notch_width / width:.1f} % of the width and "
        f"{100 * notch_height / height:.1f} % of the height, and the L covers {l_area / 1e6:.3f} mm2. The abstract "
        f"blocks {', '.join(blocked)} over the L and leaves the notch open on every layer. {compared}", ""]
    outline += list_table(["Outline point", "x (um)", "y (um)"],
                          [[label, f"{x:,.2f}", f"{y:,.2f}"] for label, x, y in corners])

    table = [[label, escape(name), pin["direction"], pin["edge"], pin["layer"],
              f"{pin['shape'][0]:.2f} x {pin['shape'][1]:.2f}", place] for label, name, pin, place in rows]
    signal_count = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    pin_lines = [stamp, ""] + note + [
        f"The abstract has {signal_count} signal pins. A bus whose bits lie at one pitch along one edge takes one row, "
        "with the place of its first and last bit. The place is the centre of the pin shape along its edge, in the "
        "top's own coordinates.", ""]
    pin_lines += list_table(["Interface", "Pin", "Dir", "Edge", "Layer", "Shape (um)", "Place (um)"], table,
                            [14, 16, 5, 12, 8, 9, 36])
    pin_lines += ["The supply pins are straps, which the chip grid meets only at the taps.", ""]
    pin_lines += list_table(["Rail", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres (um)", "Length (um)"],
                            [[row["rail"], row["layer"], f"{row['count']} {row['direction']}", row["width"], row["pitch"],
                              row["centres"], row["spans"]] for row in supplies])

    for path, lines in ((arguments.outline_out, outline), (arguments.pins_out, pin_lines)):
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(lines))
        print(f"pin_table: {path}")
    print(f"pin_table: {signal_count} signal pins in {len(rows)} rows, notch {notch_width:.2f} x {notch_height:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
