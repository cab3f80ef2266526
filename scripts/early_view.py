#!/usr/bin/env python3
# The early timing view: the late view of a corner with the clock-to-output arcs of every output taken from the view
# written on early-path pin capacitances. Input checks and the clock's tree paths stay the late view's, since a hold
# check at an input pairs the early data path outside with the late clock inside.
import argparse
import re

from liberty_text import pin_blocks


def pins(text):
    found = {name: (start, end) for name, start, end in pin_blocks(text)}
    if not found:
        raise SystemExit('early_view: no pin')
    return found


def arc_types(body):
    return set(re.findall(r'timing_type\s*:\s*(\w+)\s*;', body))


parser = argparse.ArgumentParser()
parser.add_argument('late')
parser.add_argument('early_arcs')
parser.add_argument('target')
parser.add_argument('--library', required=True)
arguments = parser.parse_args()

late = open(arguments.late).read()
early = open(arguments.early_arcs).read()
late_pins = pins(late)
early_pins = pins(early)
if set(late_pins) != set(early_pins):
    raise SystemExit('early_view: the two views have different pins: %s' %
                     sorted(set(late_pins) ^ set(early_pins))[:10])

pieces = []
position = 0
outputs = 0
for name, (start, end) in sorted(late_pins.items(), key=lambda item: item[1][0]):
    body = late[start:end]
    types = arc_types(body)
    if not types or not types <= {'rising_edge', 'falling_edge'}:
        continue
    early_body = early[early_pins[name][0]:early_pins[name][1]]
    if arc_types(early_body) != types:
        raise SystemExit('early_view: %s has arcs %s in the late view and %s in the early one' %
                         (name, sorted(types), sorted(arc_types(early_body))))
    pieces.append(late[position:start])
    pieces.append(early_body)
    position = end
    outputs += 1
pieces.append(late[position:])
if not outputs:
    raise SystemExit('early_view: no clock-to-output arc in %s' % arguments.late)

merged, count = re.subn(r'^library \(\w+\)', 'library (%s)' % arguments.library, ''.join(pieces), count=1,
                        flags=re.M)
if count != 1:
    raise SystemExit('early_view: no library line in %s' % arguments.late)
with open(arguments.target, 'w') as stream:
    stream.write(merged)
print('early_view: %s, %d outputs with early clock-to-output arcs' % (arguments.target, outputs))
