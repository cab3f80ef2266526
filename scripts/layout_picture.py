"""Layout picture of the README, drawn from the final DEF.

usage: python3 scripts/layout_picture.py DEF PNG SCALE MACRO_LEF...

Signal and clock wires of M2 to M7 as one-pixel lines in a colour for each layer (upper layers drawn last), the
macros as grey boxes, the core outline in black. Supply rails and straps (SPECIALNETS) are left out, so that the
picture stays readable when small. SCALE is in pixels per micron.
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


def put(x, y, colour):
    column = int((x - x0) / units * scale)
    row = height - 1 - int((y - y0) / units * scale)
    if 0 <= column < width and 0 <= row < height:
        offset = (row * width + column) * 3
        pixels[offset:offset + 3] = bytes(colour)


for box in macros:
    for x in range(box[0], box[2], max(1, int(units / scale))):
        for y in range(box[1], box[3], max(1, int(units / scale))):
            put(x, y, (90, 90, 90))

step = max(1, int(units / scale / 2))
for layer in order:
    for (ax, ay), (bx, by) in segments[layer]:
        if ax == bx:
            for y in range(min(ay, by), max(ay, by) + 1, step):
                put(ax, y, colours[layer])
        else:
            for x in range(min(ax, bx), max(ax, bx) + 1, step):
                put(x, ay, colours[layer])

for x in range(x0, x1, step):
    put(x, y0, (0, 0, 0))
    put(x, y1 - 1, (0, 0, 0))
for y in range(y0, y1, step):
    put(x0, y, (0, 0, 0))
    put(x1 - 1, y, (0, 0, 0))

write_png(picture, pixels, width, height)
counts = ", ".join("%s %d" % (layer, len(segments[layer])) for layer in order)
print("picture: wrote %s, %d x %d, %d macros, wire segments %s" % (picture, width, height, len(macros), counts))
if not macros or not any(segments.values()):
    sys.exit("picture: no macros or no wires found in %s" % def_file)
