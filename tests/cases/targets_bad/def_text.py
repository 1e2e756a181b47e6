# a placed DEF from components, ports, nets, rows and placement blockages,
# all in um


def dbu(value):
    return round(value * 1000)


def write_def(path, design, die, components, ports=(), nets=(), rows=(), blockages=()):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {dbu(die[0])} {dbu(die[1])} ) ;"]
    for index, (x, y, sites) in enumerate(rows):
        orient = "N" if index % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{index} CoreSite {dbu(x)} {dbu(y)} {orient} DO {sites} BY 1 STEP 480 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(ports)} ;")
    for name, direction in ports:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;")
    lines.append("END PINS")
    if blockages:
        lines.append(f"BLOCKAGES {len(blockages)} ;")
        for x0, y0, x1, y1 in blockages:
            lines.append(f"    - PLACEMENT RECT ( {dbu(x0)} {dbu(y0)} ) ( {dbu(x1)} {dbu(y1)} ) ;")
        lines.append("END BLOCKAGES")
    lines.append(f"NETS {len(nets)} ;")
    for name, pins in nets:
        text = " ".join(f"( PIN {pin} )" if inst is None else f"( {inst} {pin} )" for inst, pin in pins)
        lines.append(f"    - {name} {text} ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")
