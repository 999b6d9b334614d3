#!/usr/bin/env python3
"""Count the router's violations by the macro side they lie on."""
import re
import sys
from collections import Counter

report, west = sys.argv[1], float(sys.argv[2])
east = west + 416.54
counts = Counter()
with open(report) as file:
    text = file.read()
for match in re.finditer(r"bbox = \(([\d.]+), [\d.]+\) - \(([\d.]+), [\d.]+\)", text):
    x = float(match.group(1))
    counts["west" if abs(x - west) < 3 else "east" if abs(x - east) < 3 else "elsewhere"] += 1
print(f"west {counts['west']} east {counts['east']} elsewhere {counts['elsewhere']}")
