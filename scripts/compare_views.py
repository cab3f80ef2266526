import sys

# A view may differ from flat timing by its tables' interpolation, a picosecond or two. Five is below the hold margin
# that the top keeps for the block.
TOLERANCE_PS = 5.0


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
            try:
                figures[(kind, port)] = float(value)
            except ValueError:
                raise SystemExit(f"FAIL  {path}:{number}: {value!r} is no number")
    if not figures:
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
    for key in sorted(set(flat) | set(view)):
        kind, port = key
        if key not in flat or key not in view:
            print(f"FAIL  {kind} {port}: only in {'flat' if key in flat else 'view'} timing")
            failed += 1
            continue
        difference = view[key] - flat[key]
        verdict = "ok  " if abs(difference) <= TOLERANCE_PS else "FAIL"
        failed += verdict == "FAIL"
        spread.setdefault(kind, []).append((difference, verdict == "FAIL"))
        print(f"{verdict}  {kind:20} {port:20} flat {flat[key]:9.1f}  view {view[key]:9.1f}  "
              f"difference {difference:+7.1f} ps")

    for kind, differences in sorted(spread.items()):
        values = [difference for difference, _ in differences]
        over = sum(fail for _, fail in differences)
        print(f"kind  {kind:20} {len(values):4} figures, view - flat from {min(values):+.1f} to {max(values):+.1f} ps, "
              f"{over} over {TOLERANCE_PS:g} ps")
    if failed:
        print(f"FAIL  {failed} of {len(set(flat) | set(view))} figures differ by more than {TOLERANCE_PS:g} ps")
        return 1
    print(f"PASS  {len(flat)} figures within {TOLERANCE_PS:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
