import collections
import re
import sys

from png_writer import write_png

instance_list, picture, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
unit_list = sys.argv[4] if len(sys.argv) > 4 else None

UNITS = [
    ("ports", (70, 130, 220)),
    ("request crossbar", (110, 60, 170)),
    ("response crossbar", (200, 150, 235)),
    ("banks", (60, 170, 90)),
    ("dispatcher", (240, 150, 30)),
    ("walkers", (215, 45, 45)),
    ("walk cache", (150, 100, 50)),
    ("ACE port", (30, 185, 185)),
    ("invalidate engine", (240, 215, 40)),
    ("contexts", (125, 135, 30)),
    ("clock tree", (0, 0, 0)),
    ("repair buffers", (170, 170, 170)),
    ("other", (225, 225, 225)),
    ("spare cells", (230, 0, 200)),
]
MACRO = (90, 90, 90)

# first part of a flop's name: its RTL instance, or for an output register of a submodule the parent's wire
OWNERS = [
    (r"port\[\d+\]$|miss\d+_", "ports"),
    (r"request_xbar$", "request crossbar"),
    (r"response_xbar$", "response crossbar"),
    (r"bank\[\d+\]$", "banks"),
    (r"dispatch$", "dispatcher"),
    (r"walker\[\d+\]$|response_(data|port|valid|epoch)$|cache_fill_", "walkers"),
    (r"walk_cache$|cache_(result|init)", "walk cache"),
    (r"ace_read$|ace_", "ACE port"),
    (r"invalidate$|inv_|context_write_valid$", "invalidate engine"),
    (r"contexts$|context_", "contexts"),
]
CLOCK_NAMES = re.compile(r"htree_|clock_leaf_|clock_")
REPAIR_NAMES = re.compile(r"(place|wire|load_slew|rebuffer|clone|split|hold|max_length|max_cap|input|output)\d+$")
# nets with more pins than this (clock, reset, scan enable, wide selects) carry no unit
NET_LIMIT = 32


def owner(name):
    head = re.split(r"\.|\$", name, maxsplit=1)[0]
    for pattern, unit in OWNERS:
        if re.match(pattern, head):
            return head, unit
    return None, None


# instances and nets
cells = []
with open(instance_list) as lines:
    header = lines.readline().split()
    x0, y0, x1, y1, units_per_um = (int(value) for value in header[1:])
    for line in lines:
        fields = line.split()
        name, master = fields[0].replace("\\", ""), fields[1]
        box = tuple(int(value) for value in fields[2:6])
        nets = [int(net) for net in fields[6].split(",") if net != "-"]
        cells.append([name, master, box, nets, None, None])

pins = collections.defaultdict(list)
for index, cell in enumerate(cells):
    for net in cell[3]:
        pins[net].append(index)

# seeds: named flops and macros, the clock tree and the repair buffers
for cell in cells:
    name, master = cell[0], cell[1]
    if master.startswith(("TAPCELL", "FILL", "DECAP")) or name.startswith("PHY_EDGE"):
        cell[5] = "skip"
    elif name.startswith("spare_"):
        cell[5] = "spare cells"
    elif master.startswith("ICG") or CLOCK_NAMES.match(name):
        cell[5] = "clock tree"
    elif REPAIR_NAMES.match(name):
        cell[5] = "repair buffers"
    else:
        cell[4], cell[5] = owner(name)

# unnamed logic takes the RTL instance of its nearest seeds through nets of up to NET_LIMIT pins; repair buffers
# pass it on but keep their own colour
frontier = [index for index, cell in enumerate(cells) if cell[4]]
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for index in frontier:
        for net in cells[index][3]:
            if len(pins[net]) > NET_LIMIT:
                continue
            for other in pins[net]:
                if cells[other][4] is None and cells[other][5] in (None, "repair buffers"):
                    votes[other][cells[index][4]] += 1
    for index, counter in votes.items():
        cells[index][4] = counter.most_common(1)[0][0]
    frontier = list(votes)
for cell in cells:
    if cell[5] is None:
        cell[5] = owner(cell[4])[1] if cell[4] else "other"

if unit_list:
    with open(unit_list, "w") as file:
        for name, master, box, _, instance, unit in cells:
            if unit != "skip":
                x, y = ((box[0] + box[2]) / 2 / units_per_um, (box[1] + box[3]) / 2 / units_per_um)
                file.write(f"{name} {unit.replace(' ', '_')} {instance or '-'} {x:.2f} {y:.2f}\n")


# spread of each unit and of each RTL instance of the arrayed units, in um, standard cells only
def spread(title, groups):
    print(title)
    print(f"{'group':<20} {'cells':>6} {'area':>8}  {'centroid x':>10} {'y':>6}  {'box x0':>7} {'y0':>6} "
          f"{'x1':>6} {'y1':>6}  {'90% x0':>7} {'y0':>6} {'x1':>6} {'y1':>6}")
    for key, members in groups:
        if not members:
            continue
        area = [(b[2] - b[0]) * (b[3] - b[1]) / units_per_um ** 2 for b in members]
        xs = sorted((b[0] + b[2]) / 2 / units_per_um for b in members)
        ys = sorted((b[1] + b[3]) / 2 / units_per_um for b in members)
        total = sum(area)
        cx = sum(a * (b[0] + b[2]) / 2 for a, b in zip(area, members)) / total / units_per_um
        cy = sum(a * (b[1] + b[3]) / 2 for a, b in zip(area, members)) / total / units_per_um
        low, high = int(0.05 * (len(xs) - 1)), int(0.95 * (len(xs) - 1))
        print(f"{key:<20} {len(members):>6} {total:>8.0f}  {cx:>10.1f} {cy:>6.1f}  {xs[0]:>7.1f} {ys[0]:>6.1f} "
              f"{xs[-1]:>6.1f} {ys[-1]:>6.1f}  {xs[low]:>7.1f} {ys[low]:>6.1f} {xs[high]:>6.1f} {ys[high]:>6.1f}")


logic = [cell for cell in cells if cell[5] != "skip" and not cell[1].startswith("fakeram")]
by_unit = collections.defaultdict(list)
by_instance = collections.defaultdict(list)
for cell in logic:
    by_unit[cell[5]].append(cell[2])
    arrayed = cell[4] and re.fullmatch(r"(port|bank|walker)\[\d+\]", cell[4])
    if arrayed and cell[5] not in ("repair buffers", "clock tree"):
        by_instance[cell[4]].append(cell[2])


def natural(key):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", key)]


spread("units (cell centres; the 90% box leaves out 5% of cells on each side)",
       [(unit, by_unit[unit]) for unit, _ in UNITS])
print()
spread("instances", sorted(by_instance.items(), key=lambda item: natural(item[0])))


# picture, with the legend in a strip below the block
GLYPHS = {
    "a": "00000 00000 01110 00001 01111 10001 01111", "b": "10000 10000 10110 11001 10001 10001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110", "d": "00001 00001 01101 10011 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110", "f": "00110 01001 01000 11100 01000 01000 01000",
    "g": "00000 01111 10001 10001 01111 00001 01110", "h": "10000 10000 10110 11001 10001 10001 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110", "k": "10000 10000 10010 10100 11000 10100 10010",
    "l": "01100 00100 00100 00100 00100 00100 01110", "m": "00000 00000 11010 10101 10101 10001 10001",
    "n": "00000 00000 10110 11001 10001 10001 10001", "o": "00000 00000 01110 10001 10001 10001 01110",
    "p": "00000 00000 11110 10001 11110 10000 10000", "q": "00000 00000 01111 10001 01111 00001 00001",
    "r": "00000 00000 10110 11001 10000 10000 10000", "s": "00000 00000 01110 10000 01110 00001 11110",
    "t": "01000 01000 11100 01000 01000 01001 00110", "u": "00000 00000 10001 10001 10001 10011 01101",
    "v": "00000 00000 10001 10001 10001 01010 00100", "w": "00000 00000 10001 10001 10101 10101 01010",
    "x": "00000 00000 10001 01010 00100 01010 10001", "y": "00000 00000 10001 10001 01111 00001 01110",
    "z": "00000 00000 11111 00010 00100 01000 11111", "A": "01110 10001 10001 11111 10001 10001 10001",
    "C": "01110 10001 10000 10000 10000 10001 01110", "E": "11111 10000 10000 11110 10000 10000 11111",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}
TEXT = 2
ENTRY = 11 * TEXT
COLUMNS = 3

width = int((x1 - x0) / units_per_um * scale)
block_height = int((y1 - y0) / units_per_um * scale)
entries = UNITS + [("macros", MACRO)]
rows = -(-len(entries) // COLUMNS)
height = block_height + 8 + rows * ENTRY
pixels = bytearray([255]) * (width * height * 3)


def fill(left, top, right, bottom, colour):
    for y in range(max(0, top), min(height, bottom)):
        start = (y * width + max(0, left)) * 3
        end = (y * width + min(width, right)) * 3
        if end > start:
            pixels[start:end] = bytes(colour) * ((end - start) // 3)


def draw(box, colour):
    left, bottom, right, top = ((v - o) / units_per_um * scale for v, o in zip(box, (x0, y0, x0, y0)))
    left, right = int(left), max(int(left) + 1, int(right))
    top, bottom = block_height - max(int(bottom) + 1, int(top)), block_height - int(bottom)
    fill(left, top, right, bottom, colour)


def text(left, top, words):
    for character in words:
        for row, bits in enumerate(GLYPHS[character].split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    fill(left + column * TEXT, top + row * TEXT, left + (column + 1) * TEXT, top + (row + 1) * TEXT,
                         (0, 0, 0))
        left += 6 * TEXT


colours = dict(UNITS)
for cell in cells:
    if cell[5] in ("skip", "spare cells"):
        continue
    draw(cell[2], MACRO if cell[1].startswith("fakeram") else colours[cell[5]])
# spares on top, each grown by half a micron so that a group shows at this scale
for cell in cells:
    if cell[5] == "spare cells":
        grow = units_per_um // 2
        draw((cell[2][0] - grow, cell[2][1] - grow, cell[2][2] + grow, cell[2][3] + grow), colours["spare cells"])
fill(0, block_height, width, block_height + 1, (0, 0, 0))

for number, (label, colour) in enumerate(entries):
    left = 8 + (number % COLUMNS) * (width // COLUMNS)
    top = block_height + 8 + (number // COLUMNS) * ENTRY
    fill(left, top, left + 7 * TEXT, top + 7 * TEXT, (0, 0, 0))
    fill(left + 1, top + 1, left + 7 * TEXT - 1, top + 7 * TEXT - 1, colour)
    text(left + 10 * TEXT, top, label)

write_png(picture, pixels, width, height)
print("picture: wrote %s, %d x %d" % (picture, width, height))
