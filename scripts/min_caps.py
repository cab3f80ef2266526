#!/usr/bin/env python3
# Copy of a Liberty file in which every pin's capacitance is the low end of its range. OpenSTA takes the low end on
# early paths and the high end on late ones; write_timing_model writes late paths only, so the early view is made from
# these copies.
import argparse
import gzip
import re

from liberty_text import pin_blocks

NUMBER = r'[-+0-9.eE]+'


def lower_pin(body):
    lows = {}
    for edge in ('rise', 'fall'):
        found = re.search(r'\b%s_capacitance_range\s*\(\s*(%s)\s*,\s*(%s)\s*\)' % (edge, NUMBER, NUMBER), body)
        if found:
            lows[edge] = found.group(1)
    if not lows:
        return body, False
    for edge, low in lows.items():
        body = re.sub(r'(\b%s_capacitance\s*:\s*)%s' % (edge, NUMBER), r'\g<1>' + low, body)
        body = re.sub(r'\b%s_capacitance_range\s*\(\s*%s\s*,\s*%s\s*\)' % (edge, NUMBER, NUMBER),
                      '%s_capacitance_range (%s, %s)' % (edge, low, low), body)
    lowest = min(lows.values(), key=float)
    body = re.sub(r'((?:^|[;{\s])capacitance\s*:\s*)%s' % NUMBER, r'\g<1>' + lowest, body)
    return body, True


parser = argparse.ArgumentParser()
parser.add_argument('source')
parser.add_argument('target')
arguments = parser.parse_args()

opener = gzip.open if arguments.source.endswith('.gz') else open
with opener(arguments.source, 'rt') as stream:
    text = stream.read()

pieces = []
position = 0
pins = 0
lowered = 0
for name, start, end in pin_blocks(text):
    body, changed = lower_pin(text[start:end])
    pieces.append(text[position:start])
    pieces.append(body)
    position = end
    pins += 1
    lowered += changed
pieces.append(text[position:])
if not pins:
    raise SystemExit('min_caps: no pin in %s' % arguments.source)

with open(arguments.target, 'w') as stream:
    stream.write(''.join(pieces))
print('min_caps: %s, %d of %d pins at their lowest capacitance' % (arguments.target, lowered, pins))
