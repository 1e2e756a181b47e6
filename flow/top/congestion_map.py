import re
import sys

import numpy as np

report_path, def_path, out_path = sys.argv[1:4]
lef_paths = sys.argv[4:]
UM_PER_PIXEL = 2.0
FULL_RED = 4.0

text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
width = int(die[2] / UM_PER_PIXEL) + 1
height = int(die[3] / UM_PER_PIXEL) + 1

# usage over capacity, summed over both directions of a gcell
load = np.zeros((height, width))
entry = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:\d+\s*\n\s*"
                   r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
entries = 0
for match in entry.finditer(open(report_path).read()):
    capacity, usage = int(match.group(1)), int(match.group(2))
    x0, y0, x1, y1 = (int(float(value) / UM_PER_PIXEL) for value in match.groups()[2:])
    load[y0:y1, x0:x1] += usage / max(capacity, 1)
    entries += 1
if entries == 0:
    sys.exit(f"no congestion entries in {report_path}")

shade = np.clip(load / FULL_RED, 0, 1)
image = np.zeros((height, width, 3))
image[..., 0] = np.where(load > 0, 0.35 + 0.65 * shade, 0)
image[..., 1] = np.where(load > 0, 0.35 * (1 - shade), 0)

# outlines of the partitions (blue) and the banks (yellow)
sizes = {}
for path in lef_paths:
    for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
        sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
outlines = 0
for match in re.finditer(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", components):
    master = match.group(2)
    if master not in sizes:
        continue
    w, h = sizes[master]
    if match.group(5) in ("E", "W", "FE", "FW"):
        w, h = h, w
    x, y = int(match.group(3)) / units, int(match.group(4)) / units
    left, bottom = int(x / UM_PER_PIXEL), int(y / UM_PER_PIXEL)
    right, top = int((x + w) / UM_PER_PIXEL), int((y + h) / UM_PER_PIXEL)
    colour = (0.2, 0.6, 1.0) if master == "sccc_part" else (1.0, 1.0, 0.3)
    for column in (left, right - 1):
        image[bottom:top, column] = colour
    for row in (bottom, top - 1):
        image[row, left:right] = colour
    outlines += 1
if outlines == 0:
    sys.exit(f"no macro of {lef_paths} placed in {def_path}")

# outline of the notch (grey), the hard placement blockage in the die's upper right corner
if "\nBLOCKAGES" in text:
    blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
    for match in re.finditer(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages):
        x0, y0, x1, y1 = (int(value) / units for value in match.groups())
        if x1 < die[2] or y1 < die[3]:
            continue
        left, bottom = int(x0 / UM_PER_PIXEL), int(y0 / UM_PER_PIXEL)
        right, top = min(int(x1 / UM_PER_PIXEL), width), min(int(y1 / UM_PER_PIXEL), height)
        for column in (left, right - 1):
            image[bottom:top, column] = (0.6, 0.6, 0.6)
        for row in (bottom, top - 1):
            image[row, left:right] = (0.6, 0.6, 0.6)

pixels = (image[::-1] * 255).astype(np.uint8)
with open(out_path, "wb") as out:
    out.write(b"P6 %d %d 255\n" % (width, height))
    out.write(pixels.tobytes())
print(f"{entries} congested gcell edges, {outlines} macro outlines, full red at {FULL_RED:.0%} of capacity")
