import sys

# A view may differ from flat timing by its tables' interpolation, a picosecond or two. Five is below the hold margin
# that the top keeps for the block.
TOLERANCE_PS = 5.0

GROUPS = [("miss", "miss"), ("ace", "ace_"), ("invalidate", "inv_"), ("reset", "rst_n"), ("scan", "scan_")]


def group(port):
    for name, prefix in GROUPS:
        if port.startswith(prefix):
            return name
    return None


def read(path):
    header = ""
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header = line[1:].strip()
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                raise SystemExit(f"FAIL  {path}:{number}: unparsed line {line!r}")
            kind, port, value = fields
            if value == "none":
                figures[(kind, port)] = None
                continue
            try:
                figures[(kind, port)] = float(value)
            except ValueError:
                raise SystemExit(f"FAIL  {path}:{number}: {value!r} is no number")
    if not any(value is not None for value in figures.values()):
        raise SystemExit(f"FAIL  {path}: no figures")
    return header, figures


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_views.py FLAT.tsv VIEW.tsv")
    flat_header, flat = read(sys.argv[1])
    view_header, view = read(sys.argv[2])
    print(f"flat: {flat_header}")
    print(f"view: {view_header}")

    failed = 0
    spread = {}
    worst = {}
    untimed = {}
    for key in sorted(set(flat) | set(view)):
        kind, port = key
        name = group(port)
        if name is None:
            print(f"FAIL  {kind} {port}: a port of no group")
            failed += 1
            continue
        if key not in flat or key not in view:
            print(f"FAIL  {kind} {port}: only in {'flat' if key in flat else 'view'} timing")
            failed += 1
            continue
        if flat[key] is None or view[key] is None:
            if flat[key] is not None or view[key] is not None:
                print(f"FAIL  {kind:20} {port:20} no path in {'flat' if flat[key] is None else 'view'} timing only")
                failed += 1
            else:
                untimed.setdefault((name, kind), []).append(port)
            continue
        difference = view[key] - flat[key]
        verdict = "ok  " if abs(difference) <= TOLERANCE_PS else "FAIL"
        failed += verdict == "FAIL"
        spread.setdefault(kind, []).append((difference, verdict == "FAIL"))
        if abs(difference) >= abs(worst.get((name, kind), (0.0, "", 0))[0]):
            worst[(name, kind)] = (difference, port, worst.get((name, kind), (0.0, "", 0))[2] + 1)
        else:
            worst[(name, kind)] = worst[(name, kind)][:2] + (worst[(name, kind)][2] + 1,)
        print(f"{verdict}  {kind:20} {port:20} flat {flat[key]:9.1f}  view {view[key]:9.1f}  "
              f"difference {difference:+7.1f} ps")

    for kind, differences in sorted(spread.items()):
        values = [difference for difference, _ in differences]
        over = sum(fail for _, fail in differences)
        print(f"kind  {kind:20} {len(values):4} figures, view - flat from {min(values):+.1f} to {max(values):+.1f} ps, "
              f"{over} over {TOLERANCE_PS:g} ps")
    for (name, kind), (difference, port, count) in sorted(worst.items()):
        print(f"group {name:10} {kind:20} {count:4} figures, worst view - flat {difference:+.1f} ps ({port})")
    for (name, kind), ports in sorted(untimed.items()):
        print(f"group {name:10} {kind:20} {len(ports):4} ports with no path in either: {' '.join(ports[:6])}"
              f"{' ...' if len(ports) > 6 else ''}")
    total = len(set(flat) | set(view))
    if failed:
        print(f"FAIL  {failed} of {total} figures differ by more than {TOLERANCE_PS:g} ps or are missing on one side")
        return 1
    print(f"PASS  {total} figures within {TOLERANCE_PS:g} ps, {sum(map(len, untimed.values()))} of them untimed on both sides")
    return 0


if __name__ == "__main__":
    sys.exit(main())
