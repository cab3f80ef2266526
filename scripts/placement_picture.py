import sys

from png_writer import write_png

instance_list, picture, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])

# colour by unit, from the first part of the instance name
colours = [
    ("port", (70, 130, 220)),
    ("request_xbar", (150, 90, 200)),
    ("response_xbar", (200, 90, 200)),
    ("bank", (60, 170, 90)),
    ("dispatch", (230, 150, 40)),
    ("walker", (220, 70, 60)),
    ("walk_cache", (160, 120, 60)),
    ("ace_read", (30, 170, 170)),
    ("invalidate", (240, 200, 40)),
    ("contexts", (120, 120, 40)),
]
other = (205, 205, 205)
macro = (40, 40, 40)

with open(instance_list) as lines:
    header = lines.readline().split()
    x0, y0, x1, y1, units = (int(value) for value in header[1:])
    width = int((x1 - x0) / units * scale)
    height = int((y1 - y0) / units * scale)
    pixels = bytearray([255]) * (width * height * 3)
    for line in lines:
        name, master, *box = line.split()
        left, bottom, right, top = ((int(v) - o) / units * scale for v, o in zip(box, (x0, y0, x0, y0)))
        if master.startswith("TAPCELL") or master.startswith("FILL"):
            continue
        if master.startswith("fakeram"):
            colour = macro
        else:
            colour = next((c for prefix, c in colours if name.lstrip("\\").startswith(prefix)), other)
        for y in range(max(0, int(bottom)), min(height, max(int(bottom) + 1, int(top)))):
            row = (height - 1 - y) * width
            for x in range(max(0, int(left)), min(width, max(int(left) + 1, int(right)))):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

write_png(picture, pixels, width, height)
print("picture: wrote %s, %d x %d" % (picture, width, height))
