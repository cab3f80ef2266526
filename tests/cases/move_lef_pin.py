import re
import sys

# a copy of an abstract with inv_ready's shape 0.192 um further north, which compare_pins.py must fail
PIN = "inv_ready"
SHIFT = 0.192

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(rf"^\s*PIN\s+{PIN}\s*\n.*?^\s*END\s+{PIN}\s*$", text, re.M | re.S)
if match is None:
    raise SystemExit(f"move_lef_pin: no pin {PIN} in {source}")


def moved(rect):
    x1, y1, x2, y2 = (float(value) for value in rect.group(1).split())
    return f"RECT  {x1:.3f} {y1 + SHIFT:.3f} {x2:.3f} {y2 + SHIFT:.3f} ;"


block, count = re.subn(r"RECT\s+([-\d.\s]+?)\s*;", moved, match.group(0))
if count == 0:
    raise SystemExit(f"move_lef_pin: no shape under pin {PIN}")
open(target, "w").write(text[:match.start()] + block + text[match.end():])
print(f"move_lef_pin: {count} shapes of {PIN} moved {SHIFT} um north into {target}")
