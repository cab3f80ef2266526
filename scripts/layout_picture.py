"""Layout picture of the README, drawn from the final DEF.

usage: python3 scripts/layout_picture.py DEF PNG SCALE MACRO_LEF...

Signal and clock wires of M2 to M7 as a density map: each pixel takes the layers' colours in proportion to their
wire length in it, and is the darker the more wire it holds. The macros are drawn over it as grey boxes, the core
outline in black. Supply rails and straps (SPECIALNETS) are left out. SCALE is in pixels per micron.
"""
import re
import sys

from png_writer import write_png

def_file, picture, scale, *macro_lefs = sys.argv[1:]
scale = float(scale)

colours = {
    "M2": (120, 160, 220),
    "M3": (110, 190, 120),
    "M4": (225, 170, 80),
    "M5": (210, 90, 80),
    "M6": (150, 100, 200),
    "M7": (40, 160, 160),
}
order = ["M2", "M3", "M4", "M5", "M6", "M7"]

sizes = {}
for lef in macro_lefs:
    name = None
    with open(lef) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))

units = 1000
die = None
macros = []
segments = {layer: [] for layer in order}
section = None
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
with open(def_file) as lines:
    statement = ""
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and words[2] in sizes:
            match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
            x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
            width, height = sizes[words[2]]
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            macros.append((x, y, x + int(width * units), y + int(height * units)))
        elif section == "NETS":
            # a wire statement: ROUTED or NEW, a layer, then points, a * repeating the previous coordinate
            for part in re.split(r"\b(?:ROUTED|NEW)\b", line)[1:]:
                fields = part.split()
                if not fields or fields[0] not in segments:
                    continue
                layer = fields[0]
                last = None
                for x, y in point.findall(part):
                    if last is None:
                        last = (int(x), int(y))
                        continue
                    current = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    segments[layer].append((last, current))
                    last = current

x0, y0, x1, y1 = die
width = int((x1 - x0) / units * scale) + 1
height = int((y1 - y0) / units * scale) + 1
pixels = bytearray([255]) * (width * height * 3)


def pixel(x, y):
    column = int((x - x0) / units * scale)
    row = height - 1 - int((y - y0) / units * scale)
    if 0 <= column < width and 0 <= row < height:
        return row * width + column
    return None


# wire length per pixel and layer, in steps of half a pixel
step = max(1, int(units / scale / 2))
density = {layer: [0] * (width * height) for layer in order}
for layer in order:
    counts = density[layer]
    for (ax, ay), (bx, by) in segments[layer]:
        if ax == bx:
            points = ((ax, y) for y in range(min(ay, by), max(ay, by) + 1, step))
        else:
            points = ((x, ay) for x in range(min(ax, bx), max(ax, bx) + 1, step))
        for x, y in points:
            index = pixel(x, y)
            if index is not None:
                counts[index] += 1

# shade: a pixel at the 75th percentile of wire or more takes the full colour
totals = [sum(density[layer][index] for layer in order) for index in range(width * height)]
ranked = sorted(total for total in totals if total)
full = ranked[int(len(ranked) * 0.75)] if ranked else 1
for index, total in enumerate(totals):
    if not total:
        continue
    weight = min(1.0, total / full)
    colour = [sum(density[layer][index] * colours[layer][channel] for layer in order) / total for channel in range(3)]
    pixels[index * 3:index * 3 + 3] = bytes(int(255 - weight * (255 - value)) for value in colour)

for box in macros:
    for x in range(box[0], box[2], step):
        for y in range(box[1], box[3], step):
            edge = x - box[0] < 2 * step or box[2] - x <= 2 * step or y - box[1] < 2 * step or box[3] - y <= 2 * step
            index = pixel(x, y)
            if index is not None:
                pixels[index * 3:index * 3 + 3] = bytes((60, 60, 60) if edge else (170, 170, 170))

for x in range(x0, x1, step):
    for y in (y0, y1 - 1):
        index = pixel(x, y)
        if index is not None:
            pixels[index * 3:index * 3 + 3] = bytes(3)
for y in range(y0, y1, step):
    for x in (x0, x1 - 1):
        index = pixel(x, y)
        if index is not None:
            pixels[index * 3:index * 3 + 3] = bytes(3)

write_png(picture, pixels, width, height)
counts = ", ".join("%s %d" % (layer, len(segments[layer])) for layer in order)
print("picture: wrote %s, %d x %d, %d macros, wire segments %s" % (picture, width, height, len(macros), counts))
if not macros or not any(segments.values()):
    sys.exit("picture: no macros or no wires found in %s" % def_file)
