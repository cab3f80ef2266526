import re
import sys

# a copy of a Liberty view with the clock-to-output delays of inv_sync_done 5% slower, which compare_views.py must fail
PIN = "inv_sync_done"
SCALE = 1.05

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.find(f'pin("{PIN}")')
if start < 0:
    raise SystemExit(f"slow_view_arc: no pin {PIN} in {source}")
end = text.find("pin(", start + 1)
block = text[start:end]
changed = 0


def slower(match):
    global changed
    changed += 1
    numbers = [float(value) for value in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{value * SCALE:.5f}" for value in numbers) + match.group(3)


block = re.sub(r'((?:cell_rise|cell_fall)\([^)]*\) \{\s*index_1\([^)]*\);\s*values\(")([^"]*)("\))', slower, block)
if changed == 0:
    raise SystemExit(f"slow_view_arc: no delay table under pin {PIN}")
open(target, "w").write(text[:start] + block + text[end:])
print(f"slow_view_arc: {changed} delay tables of {PIN} scaled by {SCALE} into {target}")
