#!/usr/bin/env python3
"""Power by cell class

Sums the power of every instance that sign-off's power check wrote
(power/instances.tsv in its run folder) over the classes that cell_area.py
uses, and prints each class's power in mW and its share of the total.

    power_by_class.py INSTANCES_TSV
"""

import sys

from cell_classes import CLASSES

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def main(argv):
    if len(argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        lines = open(argv[1]).read().splitlines()
    except OSError as error:
        print(f"power_by_class: {error}", file=sys.stderr)
        return 1
    if not lines or lines[0].split("\t") != COLUMNS:
        print(f"power_by_class: {argv[1]} does not start with the columns {' '.join(COLUMNS)}", file=sys.stderr)
        return 1

    # Sum each instance into its class
    counts = {label: 0 for label, _ in CLASSES}
    power = {label: 0.0 for label, _ in CLASSES}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            name, cell, total = fields[0], fields[1], float(fields[5])
        except (IndexError, ValueError):
            print(f"power_by_class: line {number} cannot be read: {line!r}", file=sys.stderr)
            return 1
        if len(fields) != len(COLUMNS):
            print(f"power_by_class: line {number} has {len(fields)} columns: {line!r}", file=sys.stderr)
            return 1
        for label, test in CLASSES:
            if test(name, cell):
                counts[label] += 1
                power[label] += total * 1e3
                break
    instances = sum(counts.values())
    if instances == 0:
        print(f"power_by_class: no instance in {argv[1]}", file=sys.stderr)
        return 1

    # Print the classes
    whole = sum(power.values())
    print(f"{'class':28s} {'cells':>8s} {'power_mw':>9s} {'share':>7s}")
    for label, _ in CLASSES:
        print(f"{label:28s} {counts[label]:8d} {power[label]:9.2f} {100 * power[label] / whole:6.1f}%")
    print(f"{'all':28s} {instances:8d} {whole:9.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
