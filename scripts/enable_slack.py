#!/usr/bin/env python3
"""Setup slack of the enable groups' hold selects.

    enable_slack.py --netlist V --spef SPEF --sdc SDC --output TSV LIB...
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import time

from count_enables import GROUPS, print_table, unit
from enable_activity import enable_registers, enable_root, hold_logic, read_netlist

LIMIT_NS = 0.7
KEPT_WARNINGS = 50


def sta_name(name):
    """A flat netlist's instance or pin name as the timer spells it."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def register_prefix(names):
    """The signal that a group's registers share, or their common start."""
    signals = sorted({re.sub(r"\[\d+\]$", "", name.split("$")[0]) for name in names})
    if len(signals) == 1:
        return signals[0]
    return os.path.commonprefix(signals) + "*"


def find_groups(netlist):
    """Enable groups by unit and root net, each with its registers and select pins."""
    cells, driver = read_netlist(open(netlist).read())
    registers = enable_registers(cells)
    groups = collections.defaultdict(list)
    for name in registers:
        mux, selects = hold_logic(cells, driver, name)
        if not selects:
            continue
        pin = selects[-1][0]
        select = enable_root(cells, driver, cells[mux][1][pin]).lstrip("\\")
        groups[(unit(name), select)].append((name, f"{mux}/{pin}"))
    return len(registers), groups


def run_session(args, groups, work):
    """Run the timing session and return its lines for the groups."""
    pins_file = f"{work}.pins"
    with open(pins_file, "w") as handle:
        for index, members in enumerate(groups.values()):
            handle.write(f"{index} " + " ".join("{" + sta_name(pin) + "}" for _, pin in members) + "\n")
    environment = dict(os.environ, LIB_FILES=" ".join(args.libs), NETLIST=args.netlist, SPEF=args.spef,
                       SDC=args.sdc, GROUPS=pins_file)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "enable_slack.tcl")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", script]

    # Keep only the first warnings in the log, because a SPEF of another
    # layout gives one for every net, millions in all.
    strange = collections.Counter()
    lines = []
    warnings = 0
    with open(f"{work}.log", "w") as log, subprocess.Popen(
            command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as session:
        for line in session.stdout:
            missing = re.match(r"Warning \d+: .* (instance|net) (\S+?)(:\S+)? not found\.$", line)
            if missing:
                # Pass the router's antenna diodes, which are in the DEF and
                # its parasitics but not in the final netlist.
                if not re.fullmatch(r"ANTENNA_\d+", missing.group(2)):
                    strange[missing.group(1)] += 1
            if line.startswith("Warning"):
                warnings += 1
                if warnings > KEPT_WARNINGS:
                    continue
            log.write(line)
            if line.startswith("enable_slack:"):
                lines.append(line.rstrip("\n"))
        log.write(f"enable_slack.py: {warnings} warnings in all\n")
    if session.returncode != 0:
        raise RuntimeError(f"the timing session failed (exit {session.returncode}), see {work}.log")
    if strange:
        found = ", ".join(f"{count} {kind}s" for kind, count in sorted(strange.items()))
        raise RuntimeError(f"the parasitics name {found} that the netlist lacks: another layout's? see {work}.log")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    started = time.monotonic()

    # Check the inputs
    for path in [args.netlist, args.spef, args.sdc] + args.libs:
        if not os.path.isfile(path):
            print(f"enable_slack: no file {path}", file=sys.stderr)
            return 1

    # Find the groups
    total, groups = find_groups(args.netlist)
    if not groups:
        print(f"enable_slack: no register's hold multiplexer was found in {args.netlist}", file=sys.stderr)
        return 1
    classified = sum(len(members) for members in groups.values())
    print(f"enable_slack: {total} registers with an enable, {classified} classified, {len(groups)} groups",
          flush=True)

    # Time the groups
    # Remove the last table first, so that a failed run leaves none behind.
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    if os.path.exists(args.output):
        os.remove(args.output)
    work = os.path.splitext(args.output)[0]
    print(f"enable_slack: timing the groups in one session, log in {work}.log", flush=True)
    try:
        lines = run_session(args, groups, work)
    except (OSError, RuntimeError) as error:
        print(f"enable_slack: {error}", file=sys.stderr)
        return 1
    results = {}
    problems = []
    for line in lines:
        timed = re.fullmatch(r"enable_slack: group (\d+) slack (-?[\d.]+(?:e-?\d+)?) unannotated (\d+) "
                             r"from (\S+) to (\S+)", line)
        if timed:
            results[int(timed.group(1))] = (float(timed.group(2)), int(timed.group(3)), timed.group(4),
                                             timed.group(5))
        elif re.fullmatch(r"enable_slack: (\d+ drivers without parasitics|\d+ groups timed)", line):
            print(line)
        else:
            problems.append(line)
    missing = [index for index in range(len(groups)) if index not in results]
    if problems or missing or len(results) != len(groups):
        for line in problems[:10]:
            print(f"enable_slack: session says: {line}", file=sys.stderr)
        print(f"enable_slack: {len(missing)} of {len(groups)} groups have no slack, see {work}.log", file=sys.stderr)
        return 1
    bare = sum(1 for _, unannotated, _, _ in results.values() if unannotated)
    if bare:
        print(f"enable_slack: {bare} groups' worst paths cross drivers without parasitics, see {work}.log",
              file=sys.stderr)
        return 1

    # Write one line per group
    rows = []
    for index, ((group, select), members) in enumerate(groups.items()):
        slack, _, start, end = results[index]
        rows.append((group, register_prefix([name for name, _ in members]), len(members), select, slack, start, end))
    with open(args.output, "w") as handle:
        handle.write("unit\tregister_prefix\tregisters\thold_select\tslack_ns\tstartpoint\tendpoint\n")
        for group, prefix, count, select, slack, start, end in rows:
            handle.write(f"{group}\t{prefix}\t{count}\t{select}\t{slack:.3f}\t{start}\t{end}\n")

    # Summarize by unit
    table = []
    for group in [group for group, _ in GROUPS] + ["other"]:
        slacks = [row[4] for row in rows if row[0] == group]
        if slacks:
            table.append((group, len(slacks), sum(slack < LIMIT_NS for slack in slacks), f"{min(slacks):.3f}"))
    slacks = [row[4] for row in rows]
    table.append(("all", len(slacks), sum(slack < LIMIT_NS for slack in slacks), f"{min(slacks):.3f}"))
    print_table(("Unit", "Groups", f"Under {LIMIT_NS} ns", "Worst slack ns"), table)
    for group, prefix, count, select, slack, _, _ in sorted(rows, key=lambda row: row[4]):
        if slack < LIMIT_NS:
            print(f"enable_slack: {slack:+.3f} ns {group}: {prefix} ({count} registers, select {select})")
    print(f"enable_slack: wrote {args.output} in {time.monotonic() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
