#!/usr/bin/env python3
# Deliberate test bug: scales the first delay table of one pin's arc in a built Liberty model by 1.2.
import re
import sys

path, pin = sys.argv[1], sys.argv[2]
text = open(path).read()
start = text.index(f'pin("{pin}")')
table = text.index("cell_rise", start)
first = text.index('values("', table) + len('values("')
last = text.index('")', first)
scaled = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{1.2 * float(number.group()):.5f}", text[first:last])
open(path, "w").write(text[:first] + scaled + text[last:])
print(f"{path}: cell_rise of {pin} scaled by 1.2: {scaled}")
