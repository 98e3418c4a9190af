#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_shifted_arc.py : timing model with one output arc 10 ps late
# ----------------------------------------------------------------------------
# expect: check-views: FAIL SS: clock-to-output late of fft_tx_data\[0\] \((rise|fall)\) differs by -

import re
import sys

PIN = "fft_tx_data[0]"
SHIFT_PS = 10.0

good, bad = sys.argv[1:3]
text = open(good).read()

# The pin's group runs from its header to the brace that closes it
start = text.find(f'pin("{PIN}")')
if start < 0:
    sys.exit(f"views_shifted_arc: no pin {PIN} in {good}")
depth, end = 0, start
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break


def shift(table):
    numbers = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + SHIFT_PS:g}", table.group(2))
    return table.group(1) + numbers + table.group(3)


body, count = re.subn(r"(cell_(?:rise|fall)\(\w+\)\s*\{\s*values\()([^;]*)(\);)", shift, text[start:end])
if count == 0:
    sys.exit(f"views_shifted_arc: no delay table under {PIN} in {good}")
open(bad, "w").write(text[:start] + body + text[end:])
print(f"views_shifted_arc: {count} delay tables of {PIN} {SHIFT_PS:g} ps later")
