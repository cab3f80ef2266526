#!/usr/bin/env python3
"""Split the static drop of one supply net by the part of the grid it is lost in."""

import argparse
import csv
import fnmatch
import heapq
import math
import re
import sys

PARTS = ["feed", "M9", "V8", "M8", "rail stacks", "rails", "macro stacks", "macro bars"]


def fail(message):
    print(f"ir_split: {message}", file=sys.stderr)
    print("IR SPLIT FAIL")
    sys.exit(1)


def read_solver_script(path):
    text = open(path).read()
    volts = re.search(r'set ::so::volts "([^"]+)"', text)
    sources = re.search(r"set ::so::sources \[list (.*)\]\s*$", text, re.M)
    if not volts or not sources:
        fail(f"{path}: no ::so::volts or ::so::sources")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources.group(1))
    if not boxes:
        fail(f"{path}: no source boxes")
    return float(volts.group(1)), [(layer, *map(int, box)) for layer, *box in boxes]


def read_network(path):
    resistance = {}
    pins = {}
    pattern = re.compile(r"^R\S* (\w+?)_(M\d+)_(-?\d+)_(-?\d+) (\w+?)_(M\d+)_(-?\d+)_(-?\d+) R=(\S+)")
    for line in open(path):
        if not line.startswith("R"):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}: unparsed line {line.strip()}")
        kind0, layer0, x0, y0, kind1, layer1, x1, y1, ohms = match.groups()
        a = (layer0, int(x0), int(y0))
        b = (layer1, int(x1), int(y1))
        if kind0 == "Node" and kind1 == "Node":
            key = (a, b) if a <= b else (b, a)
            resistance.setdefault(key, []).append(float(ohms))
        elif kind0 == "ITermNode" and kind1 == "Node":
            pins[a] = b
        elif kind0 == "Node" and kind1 == "ITermNode":
            pins[b] = a
        elif "BPinNode" in (kind0, kind1):
            # the solver holds every node inside a source box at the source's voltage, so the pin's own link is left out
            continue
        else:
            fail(f"{path}: unknown node kinds {kind0}, {kind1}")
    if not resistance:
        fail(f"{path}: no resistors")
    return resistance, pins


def part_of(a, b, feeds, pad_half, bottom):
    if a[0] == b[0]:
        layer = a[0]
        if layer in ("M1", "M2"):
            return "rails"
        if layer == "M4":
            return "macro bars" if bottom == 4 else "rail stacks"
        if layer == "M8":
            return "M8"
        if layer == "M9":
            for x, y in feeds:
                if all(abs(n[1] - x) <= pad_half and abs(n[2] - y) <= pad_half for n in (a, b)):
                    return "feed"
            return "M9"
        return "macro stacks" if bottom == 4 else "rail stacks"
    layers = {a[0], b[0]}
    if layers == {"M1", "M2"}:
        return "rails"
    if layers == {"M8", "M9"}:
        return "V8"
    return "macro stacks" if bottom == 4 else "rail stacks"


def pad_centers(sources, die, pitch, pad, dbu):
    """Centre of the bump pad over each source box, on the bump grid centred on the die."""
    width, height = die
    x0 = math.fmod(width / 2, pitch)
    y0 = math.fmod(height / 2, pitch)
    centers = set()
    for layer, bx0, by0, bx1, by1 in sources:
        x = (bx0 + bx1) / 2 / dbu
        y = (by0 + by1) / 2 / dbu
        cx = x0 + round((x - x0) / pitch) * pitch
        cy = y0 + round((y - y0) / pitch) * pitch
        if abs(x - cx) > pad / 2 or abs(y - cy) > pad / 2:
            fail(f"source {layer} at {x:.3f} {y:.3f} lies under no pad of the bump grid (nearest at {cx:.3f} {cy:.3f})")
        centers.add((cx * dbu, cy * dbu))
    return sorted(centers)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ir_dir", help="sign-off's ir folder")
    parser.add_argument("net")
    parser.add_argument("network", help="write_pg_spice netlist of the same database and net")
    parser.add_argument("--pad", type=float, default=20.0, help="pad edge in um; M9 inside it counts as feed")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um: pads lie on the bump grid centred on it, else around each source")
    parser.add_argument("--bump-pitch", type=float, default=50.0)
    parser.add_argument("--node", nargs=3, action="append", default=[], metavar=("LAYER", "X", "Y"),
                        help="also split the node of LAYER nearest to X Y (um)")
    parser.add_argument("--trace", action="store_true", help="print the path that each split follows")
    parser.add_argument("--macro", action="append", default=[], help="instance pattern of a macro, not compared")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--tolerance", type=float, default=0.01, help="allowed mismatch, as a share of the worst drop")
    args = parser.parse_args()

    volts, sources = read_solver_script(f"{args.ir_dir}/{args.net}.tcl")
    resistance, pin_nodes = read_network(args.network)
    dbu = args.dbu

    # currents, with each segment's resistance
    ids = {}
    nodes = []
    edges = []
    taken = {}
    with open(f"{args.ir_dir}/{args.net}.current.csv") as stream:
        reader = csv.reader(stream)
        next(reader)
        for row in reader:
            if len(row) != 7:
                fail(f"current file: unparsed row {row}")
            a = (row[0], round(float(row[1]) * dbu), round(float(row[2]) * dbu))
            b = (row[3], round(float(row[4]) * dbu), round(float(row[5]) * dbu))
            key = (a, b) if a <= b else (b, a)
            if key not in resistance:
                fail(f"current file: segment {a} to {b} is not in the network")
            index = taken.get(key, 0)
            taken[key] = index + 1
            ohms = resistance[key][min(index, len(resistance[key]) - 1)]
            for node in (a, b):
                if node not in ids:
                    ids[node] = len(nodes)
                    nodes.append(node)
            current = abs(float(row[6]))
            edges.append((ids[a], ids[b], current * ohms, current))
    if len(edges) != sum(len(r) for r in resistance.values()):
        fail(f"{len(edges)} segments in the current file, {sum(len(r) for r in resistance.values())} in the network")

    neighbours = [[] for _ in nodes]
    for number, (a, b, _, _) in enumerate(edges):
        neighbours[a].append(number)
        neighbours[b].append(number)

    # sources: every node inside a source box
    feeds = []
    starts = []
    boxes = []
    for layer, x0, y0, x1, y1 in sources:
        inside = [i for i, n in enumerate(nodes) if n[0] == layer and x0 <= n[1] <= x1 and y0 <= n[2] <= y1]
        boxes.append(set(inside))
        if not inside:
            fail(f"no {layer} node in the source box {x0} {y0} {x1} {y1}")
        starts.extend(inside)
        feeds.append(((x0 + x1) / 2, (y0 + y1) / 2))
    if args.die:
        feeds = pad_centers(sources, args.die, args.bump_pitch, args.pad, dbu)
        print(f"{args.net}: {len(sources)} sources under {len(feeds)} pads")
    pad_half = args.pad * dbu / 2

    # Via columns, joined below M8, each with its lowest metal: 4 for a stack down to a macro's bars. The nodes of one
    # stack sit at slightly different places on each layer, so a column is found by its vias rather than its place.
    column = list(range(len(nodes)))

    def root(i):
        while column[i] != i:
            column[i] = column[column[i]]
            i = column[i]
        return i

    for a, b, _, _ in edges:
        if nodes[a][0] != nodes[b][0] and "M9" not in (nodes[a][0], nodes[b][0]):
            column[root(a)] = root(b)
    lowest = {}
    for i, n in enumerate(nodes):
        r = root(i)
        lowest[r] = min(lowest.get(r, 99), int(n[0][1:]))
    bottoms = [lowest[root(i)] for i in range(len(nodes))]
    parts = [PARTS.index(part_of(nodes[a], nodes[b], feeds, pad_half, bottoms[a])) for a, b, _, _ in edges]

    # The CSVs hold current magnitudes only. A node's drop is the least sum of |I| R over the paths from a source: a
    # path that runs only downhill sums to the drop, and no path sums to less. The pins' drops in the voltage file
    # then check the network against the CSVs.
    drop = [math.inf] * len(nodes)
    order = []
    queue = [(0.0, s) for s in set(starts)]
    for _, s in queue:
        drop[s] = 0.0
    heapq.heapify(queue)
    while queue:
        d, n = heapq.heappop(queue)
        if d > drop[n]:
            continue
        order.append(n)
        for number in neighbours[n]:
            a, b, w, _ = edges[number]
            m = b if a == n else a
            if d + w < drop[m]:
                drop[m] = d + w
                heapq.heappush(queue, (d + w, m))
    if any(d == math.inf for d in drop):
        fail(f"{sum(d == math.inf for d in drop)} nodes not reached from a source")

    # Several downhill paths reach most nodes, each with the same sum. The split follows the one that brings the
    # node most of its current: the largest current from an uphill neighbour, step by step.
    split = [None] * len(nodes)
    uphill = [None] * len(nodes)
    for n in order:
        best = None
        for number in neighbours[n]:
            a, b, _, current = edges[number]
            m = b if a == n else a
            if drop[m] < drop[n] and (best is None or current > best[1]):
                best = (number, current, m)
        if best is None:
            split[n] = (0.0,) * len(PARTS)
            continue
        number, _, m = best
        uphill[n] = (number, m)
        step = drop[n] - drop[m]
        split[n] = tuple(s + (step if k == parts[number] else 0.0) for k, s in enumerate(split[m]))

    # pins against the voltage file
    pins = []
    skipped = 0
    with open(f"{args.ir_dir}/{args.net}.voltage.csv") as stream:
        reader = csv.reader(stream)
        next(reader)
        for row in reader:
            if len(row) != 6:
                fail(f"voltage file: unparsed row {row}")
            # a macro's terminal spans many nodes of its bars, and the file gives it one voltage
            if any(fnmatch.fnmatchcase(row[0], pattern) for pattern in args.macro):
                skipped += 1
                continue
            spot = (row[2], round(float(row[3]) * dbu), round(float(row[4]) * dbu))
            node = ids.get(pin_nodes.get(spot, spot))
            if node is None or nodes[node][0] != spot[0]:
                fail(f"voltage file: pin {row[0]}/{row[1]} at {spot} is on no {spot[0]} node of the current file")
            pins.append((row[0], node, float(row[5])))
    if not pins:
        fail("voltage file: no pins")
    # a ground net sits near 0 V, a supply near the corner's voltage
    level = volts if sorted(p[2] for p in pins)[len(pins) // 2] > volts / 2 else 0.0
    pins = [(name, node, abs(level - v)) for name, node, v in pins]
    worst_pin = max(p[2] for p in pins)
    mismatch = max(abs(drop[node] - measured) for _, node, measured in pins)
    print(f"{args.net}: {len(nodes)} nodes, {len(edges)} segments, {len(pins)} pins, {len(feeds)} sources "
          f"({skipped} macro terminals not compared)")
    print(f"{args.net}: largest difference from the voltage file {mismatch * 1e3:.3f} mV")
    if mismatch > args.tolerance * worst_pin:
        fail(f"the network's drops differ from the voltage file by up to {mismatch * 1e3:.3f} mV")

    # split of the worst node, the worst pin and the mean over pins
    worst_node = max(range(len(nodes)), key=lambda n: drop[n])
    name, pin_node, _ = max(pins, key=lambda p: p[2])
    mean = [sum(split[node][k] for _, node, _ in pins) / len(pins) for k in range(len(PARTS))]
    def label(node):
        return "{} {:.3f} {:.3f}".format(nodes[node][0], nodes[node][1] / dbu, nodes[node][2] / dbu)

    rows = [("worst node " + label(worst_node), worst_node),
            (f"worst pin {name} " + label(pin_node)[3:], pin_node)]
    for layer, x, y in args.node:
        spot = (float(x) * dbu, float(y) * dbu)
        near = [i for i, n in enumerate(nodes) if n[0] == layer]
        if not near:
            fail(f"no {layer} node for --node {x} {y}")
        node = min(near, key=lambda i: (nodes[i][1] - spot[0]) ** 2 + (nodes[i][2] - spot[1]) ** 2)
        rows.append((label(node), node))
    print(f"{'':44s}" + "".join(f"{p:>13s}" for p in PARTS) + f"{'total':>13s}")
    for text, node in rows:
        print(f"{text[:44]:44s}" + "".join(f"{v * 1e3:13.2f}" for v in split[node]) + f"{drop[node] * 1e3:13.2f}")
    print(f"{'mean of pins':44s}" + "".join(f"{v * 1e3:13.2f}" for v in mean) + f"{sum(mean) * 1e3:13.2f}")

    # each path, one line for each run of segments in one part
    if args.trace:
        for text, node in rows:
            print(f"path to {text}")
            runs = []
            n = node
            while uphill[n] is not None:
                number, m = uphill[n]
                part = PARTS[parts[number]]
                current = edges[number][3]
                if runs and runs[-1][0] == part:
                    runs[-1][2] = m
                    runs[-1][3] += drop[n] - drop[m]
                    runs[-1][4] = max(runs[-1][4], current)
                    runs[-1][5] += 1
                else:
                    runs.append([part, n, m, drop[n] - drop[m], current, 1])
                n = m
            for part, end, start, step, current, count in reversed(runs):
                print(f"  {part:12s} {label(start):>24s} to {label(end):>24s}  {step * 1e3:7.2f} mV  "
                      f"{count:5d} segments, up to {current * 1e3:.3f} mA")

    # current into the grid at each source point
    spot_current = []
    for inside in boxes:
        total = 0.0
        for i in inside:
            for number in neighbours[i]:
                a, b, _, current = edges[number]
                if a not in inside or b not in inside:
                    total += current
        spot_current.append(total)
    print(f"{args.net}: current at a source {min(spot_current) * 1e3:.2f} to {max(spot_current) * 1e3:.2f} mA, "
          f"{sum(spot_current) * 1e3:.1f} mA in all")
    print("IR SPLIT PASS")


if __name__ == "__main__":
    main()
