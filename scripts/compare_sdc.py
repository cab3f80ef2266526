import re
import sys

from compare_views import read

# The hand-off SDC names one reference pin for every corner, where sign-off takes the register nearest the mean at
# each corner on its own. Both lie within a fraction of a picosecond of the mean.
TOLERANCE_PS = 1.0

CLOCKED = re.compile(r", (\d+) of (\d+) registers and (\d+) of (\d+) memories clocked$")
SCAN = re.compile(r"^scan_(in|out)\[\d+\]$")


def clocked(side, header):
    # every register and memory must see its clock edge, or the ports of its paths go untimed
    match = CLOCKED.search(header)
    if not match:
        print(f"FAIL  {side}: no count of clocked registers in {header!r}")
        return 1
    registers, total, memories, macros = map(int, match.groups())
    print(f"clocks {side:12} {registers} of {total} registers and {memories} of {macros} memories clocked")
    if not total or registers < total or memories < macros:
        print(f"FAIL  {side}: {total - registers} registers and {macros - memories} memories get no clock edge")
        return 1
    return 0


def scan_ports(side, figures):
    # every scan port must be timed for setup and hold
    ports = {port for _, port in figures if SCAN.match(port)}
    failed = 0
    for direction in ("in", "out"):
        named = sorted((port for port in ports if port.startswith(f"scan_{direction}[")),
                       key=lambda port: int(re.search(r"\d+", port)[0]))
        timed = [port for port in named if all(figures.get((kind, port)) is not None for kind in ("setup", "hold"))]
        print(f"scan   {side:12} {len(timed)} of {len(named)} scan_{direction} ports timed for setup and hold")
        if not named or len(timed) < len(named):
            untimed = [port for port in named if port not in timed]
            print(f"FAIL  {side}: scan_{direction} ports untimed: {' '.join(untimed) or 'none in the file'}")
            failed += 1
    return failed


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_sdc.py CONSTRAINTS.tsv HANDOFF.tsv")
    own_header, own = read(sys.argv[1])
    plain_header, plain = read(sys.argv[2])
    print(f"constraints: {own_header}")
    print(f"hand-off:    {plain_header}")
    failed = 0
    for side, header, figures in (("constraints/", own_header, own), ("hand-off", plain_header, plain)):
        failed += clocked(side, header)
        failed += scan_ports(side, figures)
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
        if SCAN.match(port) and abs(difference) >= abs(worst.get(f"{kind}_scan", (0.0, ""))[0]):
            worst[f"{kind}_scan"] = (difference, port)
    for kind, (difference, port) in sorted(worst.items()):
        print(f"kind  {kind:10} worst hand-off - constraints {difference:+.3f} ps ({port})")
    total = len(set(own) | set(plain))
    if failed:
        print(f"FAIL  {failed} of {total} port slacks differ by more than {TOLERANCE_PS:g} ps, are missing or untimed, "
              "or registers are unclocked")
        return 1
    print(f"PASS  {total} port slacks within {TOLERANCE_PS:g} ps, {untimed} of them untimed under both")
    return 0


if __name__ == "__main__":
    sys.exit(main())
