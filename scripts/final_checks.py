#!/usr/bin/env python3
"""Judge the flow's own reports on the finished layout.

Three gates, for the CI while sign-off's routing and timing checks are left
to make signoff:

- the detailed router's violation count at the end of the last detailed
  routing (the timing ECO's, or the routing stage's where the ECO routed
  nothing) must be 0;
- no signal net of the final database may be without wiring
  (scripts/route_check.tcl);
- the final report's worst setup and hold in every mode and corner
  (final_timing/summary.txt) must be 0 or more, unless signoff/pending lists
  the item as sign-off names it (setup/MODE/CORNER, hold/MODE/CORNER) or the
  whole check (setup, hold).

A missing file, a line that cannot be parsed, a missing or repeated figure,
or a log with no completed detailed routing fails (exit 1).

    final_checks.py --summary S --route-check R --pending P --route-logs ECO_LOG ROUTE_LOG
"""

import argparse
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
CHECKS = ("setup", "hold")


class CheckError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def router_violations(logs):
    """Violations at the end of the last completed detailed routing."""
    for path in logs:
        lines = read(path).splitlines()
        ends = [index for index, line in enumerate(lines) if "DRT-0198" in line]
        if not ends:
            continue
        for line in reversed(lines[:ends[-1]]):
            match = re.search(r"DRT-0199\]\s+Number of violations = (\d+)\.", line)
            if match:
                return int(match.group(1)), path
        raise CheckError(f"{path}: detailed routing completed with no violation count before it")
    raise CheckError("no completed detailed routing in " + ", ".join(logs))


def unrouted(path):
    found = re.findall(r"^route_check: unrouted (\d+) of (\d+) nets$", read(path), re.M)
    if len(found) != 1:
        raise CheckError(f"{path}: {len(found)} route_check lines, not one")
    count, total = (int(value) for value in found[0])
    if total == 0:
        raise CheckError(f"{path}: no signal nets counted")
    return count, total


def slacks(path):
    figures = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        match = re.fullmatch(r"(\w+) (\w+) (\w+) (-?\d+\.\d+)", line.strip())
        if not match or match.group(1) not in MODES or match.group(2) not in CORNERS \
                or match.group(3) not in CHECKS:
            raise CheckError(f"{path}:{number}: cannot parse {line!r}")
        key = match.groups()[:3]
        if key in figures:
            raise CheckError(f"{path}:{number}: {' '.join(key)} given twice")
        figures[key] = float(match.group(4))
    missing = [" ".join((mode, corner, check)) for mode in MODES for corner in CORNERS for check in CHECKS
               if (mode, corner, check) not in figures]
    if missing:
        raise CheckError(f"{path}: no figure for " + ", ".join(missing))
    return figures


def pending_items(path):
    return {line.split()[0] for line in read(path).splitlines() if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--route-check", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--route-logs", required=True, nargs="+", help="newest first")
    args = parser.parse_args()

    failed = 0
    try:
        listed = pending_items(args.pending)
        count, log = router_violations(args.route_logs)
        failed += count != 0
        print(f"final_checks: {'pass' if count == 0 else 'FAIL'} router violations {count} ({log})")
        count, total = unrouted(args.route_check)
        failed += count != 0
        print(f"final_checks: {'pass' if count == 0 else 'FAIL'} unrouted nets {count} of {total}")
        for (mode, corner, check), slack in sorted(slacks(args.summary).items()):
            item = f"{check}/{mode}/{corner}"
            if slack >= 0:
                status = "pass"
            elif item in listed or check in listed:
                status = "listed"
            else:
                status = "FAIL"
                failed += 1
            print(f"final_checks: {status} {item} {slack:+.4f} ns")
    except CheckError as error:
        print(f"final_checks: FAIL {error}")
        return 1
    print(f"final_checks: {'all passed' if not failed else f'{failed} failed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
