#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
SEGMENT = re.compile(r"\+ ROUTED |\+ FIXED | NEW ")


# components and routed nets of a DEF, one statement at a time

def statements(lines, section):
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            if text:
                raise ValueError(f"unterminated statement in {section}")
            return
        if not text and not stripped.startswith("- "):
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise ValueError(f"no END {section}")


def read_def(path):
    cells = {}
    fill = {}
    nets = {}
    found = set()
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS "):
                found.add("COMPONENTS")
                for statement in statements(lines, "COMPONENTS"):
                    words = statement.split()
                    name, master = words[1], words[2]
                    placement = PLACEMENT.search(statement)
                    where = placement.group(2, 3, 4) if placement else None
                    target = fill if "+ SOURCE DIST" in statement else cells
                    target[name] = (master, where)
            elif line.startswith("NETS "):
                found.add("NETS")
                for statement in statements(lines, "NETS"):
                    name = statement.split()[1]
                    routing = statement.find("+ ROUTED")
                    if routing < 0:
                        routing = statement.find("+ FIXED")
                    # the same segments in another order are the same wire
                    wire = statement[routing:].rstrip(" ;") if routing >= 0 else ""
                    segments = sorted(part.strip() for part in SEGMENT.split(wire) if part.strip())
                    nets[name] = hashlib.sha1("\n".join(segments).encode()).hexdigest() if segments else None
    missing = {"COMPONENTS", "NETS"} - found
    if missing:
        raise ValueError(f"{path} has no {' or '.join(sorted(missing))} section")
    return cells, fill, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--limit", type=int, default=300)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        base_cells, base_fill, base_nets = read_def(args.base)
        eco_cells, eco_fill, eco_nets = read_def(args.eco)
    except (OSError, ValueError) as error:
        print(f"eco_count: {error}")
        print("ECO COUNT FAIL")
        return 1

    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    kept = sorted(set(base_cells) & set(eco_cells))
    resized = [name for name in kept if base_cells[name][0] != eco_cells[name][0]]
    moved = [name for name in kept if base_cells[name][1] != eco_cells[name][1]]
    rerouted = sorted(name for name in set(base_nets) | set(eco_nets)
                      if base_nets.get(name) != eco_nets.get(name))
    fill_changed = sum(1 for name in set(base_fill) | set(eco_fill) if base_fill.get(name) != eco_fill.get(name))

    if args.out:
        os.makedirs(args.out, exist_ok=True)
        for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                             ("rerouted", rerouted)):
            with open(os.path.join(args.out, f"cells_{label}.txt" if label != "rerouted" else "nets_rerouted.txt"),
                      "w") as listing:
                listing.write("".join(name + "\n" for name in names))

    print(f"cells_added {len(added)}")
    print(f"cells_removed {len(removed)}")
    print(f"cells_resized {len(resized)}")
    print(f"cells_moved {len(moved)}")
    print(f"nets_rerouted {len(rerouted)}")
    print(f"fill_changed {fill_changed}")
    changed = len(added) + len(moved)
    if changed > args.limit:
        print(f"eco_count: {changed} cells added or moved, over the limit of {args.limit}")
        print("ECO COUNT FAIL")
        return 1
    print(f"eco_count: {changed} cells added or moved, limit {args.limit}")
    print("ECO COUNT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
