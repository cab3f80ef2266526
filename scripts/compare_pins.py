import re
import sys


def pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"FAIL  {path}: {error.strerror}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if size is None:
        raise SystemExit(f"FAIL  {path}: no SIZE")
    found = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(words[1:5])))
        direction = re.search(r"DIRECTION\s+(\S+)", body)
        use = re.search(r"USE\s+(\S+)", body)
        found[name] = (direction and direction.group(1), use and use.group(1), tuple(sorted(shapes)))
    if not found:
        raise SystemExit(f"FAIL  {path}: no PIN")
    return size.groups(), found


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: compare_pins.py REFERENCE.lef OTHER.lef ...")
    reference_path = sys.argv[1]
    reference_size, reference = pins(reference_path)
    failed = 0
    for path in sys.argv[2:]:
        size, other = pins(path)
        differences = []
        if size != reference_size:
            differences.append(f"size {' x '.join(size)} against {' x '.join(reference_size)}")
        for name in sorted(set(reference) | set(other)):
            if name not in other or name not in reference:
                differences.append(f"{name} only in {reference_path if name in reference else path}")
            elif other[name] != reference[name]:
                differences.append(f"{name} differs: {other[name][2][:2]} against {reference[name][2][:2]}")
        if differences:
            failed += 1
            print(f"FAIL  {path}: {len(differences)} differences from {reference_path}")
            for line in differences[:10]:
                print(f"      {line}")
        else:
            print(f"ok    {path}: {len(other)} pins and the size equal to {reference_path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
