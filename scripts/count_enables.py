#!/usr/bin/env python3
"""Count the flip-flops of a synthesized netlist by unit and by load enable.

Synthesis names each register after its RTL signal and its kind: a name with
$_DFFE_ is a register with a load enable (synthesis built a hold multiplexer
in front of it), $_DFF_ one without. Units are the top's instances; in an
engine, the trellis, the traceback, the input buffers' and survivor
memories' read registers and the engine's own control and FIFOs are told
apart. Prints an RST table. A netlist with no register fails (exit 1).

    count_enables.py NETLIST
"""

import collections
import re
import sys

GROUPS = (
    ("trellis", r"^g_engine\[\d+\]\.u_engine\.u_trellis\."),
    ("traceback", r"^g_engine\[\d+\]\.u_engine\.u_traceback\."),
    ("memory read registers", r"^g_engine\[\d+\]\.u_engine\.(g_survivor|u_even_buffer|u_odd_buffer)"),
    ("engine control and FIFOs", r"^g_engine\[\d+\]\.u_engine\."),
    ("merge", r"^u_merge(_output)?\."),
    ("prefilter", r"^u_prefilter\."),
    ("distributor", r"^u_distributor\."),
    ("field copy", r"^u_field_copy\."),
    ("ring", r"^u_ring\."),
    ("reset synchronizers", r"^u_(core|ring)_reset_sync\."),
)


def unit(name):
    """The unit that a register or cell of the flat netlist belongs to."""
    for group, pattern in GROUPS:
        if re.match(pattern, name):
            return group
    return "other"


def print_table(header, rows):
    """Print rows as an RST simple table."""
    widths = [max(len(str(row[column])) for row in list(rows) + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def main(argv):
    if len(argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    counts = collections.Counter()
    with open(argv[1]) as handle:
        for line in handle:
            match = re.match(r"\s*sg13g2_\w+\s+\\?(\S+)\s*\(", line)
            if not match or "$_DFF" not in match.group(1):
                continue
            name = match.group(1)
            kind = "enable" if "$_DFFE_" in name else "plain"
            counts[(unit(name), kind)] += 1
    if not counts:
        print(f"count_enables: no register in {argv[1]}", file=sys.stderr)
        return 1
    rows = []
    for group in [group for group, _ in GROUPS] + ["other"]:
        enable, plain = counts[(group, "enable")], counts[(group, "plain")]
        if enable + plain:
            rows.append((group, enable, plain, enable + plain))
    rows.append(("all", sum(row[1] for row in rows), sum(row[2] for row in rows), sum(row[3] for row in rows)))
    print_table(("Unit", "With enable", "Without", "Flip-flops"), rows)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
