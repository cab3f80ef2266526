#!/usr/bin/env python3
# A copy of a final DEF with COUNT more standard cells (not fill, not macros) moved east by one site, which the ECO
# count must fail.
import re
import sys

SITE_UM = 0.054

source, target, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
placement = re.compile(r"\+ PLACED \( (-?\d+) (-?\d+) \)")
units = None
shifted = 0
inside = False
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        if (inside and shifted < count and line.lstrip().startswith("- ") and "+ SOURCE DIST" not in line
                and "fakeram" not in line and "TAPCELL" not in line):
            match = placement.search(line)
            if match:
                x = int(match.group(1)) + round(SITE_UM * units)
                line = line[:match.start()] + f"+ PLACED ( {x} {match.group(2)} )" + line[match.end():]
                shifted += 1
        out.write(line)
if shifted < count:
    sys.exit(f"eco_count_shift: only {shifted} cells to move in {source}")
print(f"eco_count_shift: {shifted} cells moved by one site in {target}")
