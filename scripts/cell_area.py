#!/usr/bin/env python3
"""Cell area by class"""

import re
import sys

# Read the cell sizes
lef_files = sys.argv[2:]
def_file = sys.argv[1]
if not lef_files:
    sys.exit("usage: cell_area.py DEF LEF...")
sizes = {}
for lef in lef_files:
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[master] = float(words[1]) * float(words[3])
if not sizes:
    sys.exit(f"cell_area: no cell sizes in {lef_files}")

from cell_classes import CLASSES
counts = {label: 0 for label, _ in CLASSES}
areas = {label: 0.0 for label, _ in CLASSES}
inside = False
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
for line in open(def_file):
    if line.startswith("COMPONENTS"):
        inside = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    match = component.match(line) if inside else None
    if not match:
        continue
    name, cell = match.groups()
    if cell not in sizes:
        sys.exit(f"cell_area: no size for {cell} ({name})")
    for label, test in CLASSES:
        if test(name, cell):
            counts[label] += 1
            areas[label] += sizes[cell]
            break
if not inside:
    sys.exit(f"cell_area: no COMPONENTS in {def_file}")

# Report standard cells apart from fill and macros
print(f"{'class':28s} {'cells':>8s} {'area_um2':>12s} {'share':>7s}")
standard = sum(areas[label] for label, _ in CLASSES if label not in ("fill and taps", "macros", "antenna diodes"))
for label, _ in CLASSES:
    share = f"{100 * areas[label] / standard:6.1f}%" if label not in ("fill and taps", "macros") else ""
    print(f"{label:28s} {counts[label]:8d} {areas[label]:12.0f} {share:>7s}")
print(f"{'standard cells without fill':28s} {sum(counts[l] for l, _ in CLASSES if l not in ('fill and taps', 'macros')):8d} {standard:12.0f}")
