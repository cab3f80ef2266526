import sys

from compare_views import read

# The hand-off SDC names one reference pin for every corner, where sign-off takes the register nearest the mean at
# each corner on its own. Both lie within a fraction of a picosecond of the mean.
TOLERANCE_PS = 1.0


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_sdc.py CONSTRAINTS.tsv HANDOFF.tsv")
    own_header, own = read(sys.argv[1])
    plain_header, plain = read(sys.argv[2])
    print(f"constraints: {own_header}")
    print(f"hand-off:    {plain_header}")
    failed = 0
    worst = {}
    untimed = 0
    for key in sorted(set(own) | set(plain)):
        kind, port = key
        if key not in own or key not in plain:
            print(f"FAIL  {kind} {port}: only under {'constraints/' if key in own else 'the hand-off SDC'}")
            failed += 1
            continue
        if own[key] is None or plain[key] is None:
            if own[key] is not None or plain[key] is not None:
                print(f"FAIL  {kind} {port}: no path under {'constraints/' if own[key] is None else 'the hand-off SDC'}")
                failed += 1
            untimed += 1
            continue
        difference = plain[key] - own[key]
        if abs(difference) > TOLERANCE_PS:
            print(f"FAIL  {kind:6} {port:20} constraints {own[key]:9.3f}  hand-off {plain[key]:9.3f}  "
                  f"difference {difference:+.3f} ps")
            failed += 1
        if abs(difference) >= abs(worst.get(kind, (0.0, ""))[0]):
            worst[kind] = (difference, port)
    for kind, (difference, port) in sorted(worst.items()):
        print(f"kind  {kind:6} worst hand-off - constraints {difference:+.3f} ps ({port})")
    total = len(set(own) | set(plain))
    if failed:
        print(f"FAIL  {failed} of {total} port slacks differ by more than {TOLERANCE_PS:g} ps or are missing")
        return 1
    print(f"PASS  {total} port slacks within {TOLERANCE_PS:g} ps, {untimed} of them untimed under both")
    return 0


if __name__ == "__main__":
    sys.exit(main())
