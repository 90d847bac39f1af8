#!/usr/bin/env python3
"""Copy of a kit library in which the clock gates pass a rising edge in OpenSTA.

The kit's ICG cells hold the falling CLK to GCLK arc under the condition
ENA + !ENA * SE. With ENA or SE held at 1 by a case analysis, OpenSTA then
disables the unconditional rising arc as well, so that the registers behind
every clock gate lose their clock in the shift mode. The copy drops that one
condition from the GCLK arcs of the ICG cells and leaves every other line.
"""

import argparse
import gzip
import re
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy")
options = parser.parse_args()

opener = gzip.open if options.source.endswith(".gz") else open
try:
    with opener(options.source, "rt") as file:
        lines = file.read().split("\n")
except OSError as error:
    sys.exit(f"icg_liberty: FAIL: cannot read {options.source}: {error}")

# groups open at each line: (kind, name)
stack = []
dropped = 0
cells = set()
kept = []
for line in lines:
    if (line.strip() == CONDITION and len(stack) >= 3 and stack[-1][0] == "timing" and stack[-2] == ("pin", "GCLK")
            and stack[-3][0] == "cell" and stack[-3][1].startswith("ICG")):
        dropped += 1
        cells.add(stack[-3][1])
        continue
    kept.append(line)
    header = re.match(r'\s*(\w+)\s*\(\s*"?([^",)]*)', line)
    for character in line:
        if character == "{":
            stack.append((header.group(1), header.group(2).strip()) if header else ("", ""))
            header = None
        elif character == "}":
            if not stack:
                sys.exit(f"icg_liberty: FAIL: {options.source} closes a group that is not open")
            stack.pop()

if stack:
            stack.pop()

if stack:
    sys.exit(f"icg_liberty: FAIL: {options.source} ends inside {stack[-1]}")
total = sum(1 for line in lines if re.match(r'\s*cell\s*\(\s*"?ICG', line))
if not dropped or len(cells) != total:
    sys.exit(f"icg_liberty: FAIL: {options.source}: condition dropped in {len(cells)} of {total} ICG cells")
with open(options.copy, "w") as file:
    file.write("\n".join(kept))
print(f"icg_liberty: {options.copy}: rising arc condition dropped in {dropped} arcs of {len(cells)} ICG cells")
