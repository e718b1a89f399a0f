#!/usr/bin/env python3
"""Time each hand-off folder as a chip team would, beside sign-off's figures.

For each revision's folder, mode, and the slow and fast corners, a plain
OpenSTA session (scripts/handoff_sta.tcl) reads the cell and SRAM Liberty of
the corner, the folder's netlist, parasitics and constraints, and nothing of
the project. It runs twice: with the cell Liberty that sign-off reads (the
flow platform's copy) and with the kit's own copy, a newer revision. The
worst setup and hold slack are set beside sign-off's figures of the same
layout (report.json of a sign-off run with its timing check), and the
fragment written to --output gives each difference. A session that fails,
prints no slack, or finds anything in check_setup fails the run (exit 1).

    handoff_sta.py --output F --jobs N \
        --revision A build/handoff/revision_a SIGNOFF_REPORT_A \
        --revision B build/handoff/revision_b SIGNOFF_REPORT_B
"""

import argparse
import collections
import concurrent.futures
import json
import os
import re
import subprocess
import sys

CORNERS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"), "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C")}
MODES = ("func", "shift")
AGREE_NS = 0.03


def session(cells_dir, sram_dir, folder, mode, corner, log):
    cells, srams = CORNERS[corner]
    libs = [f"{cells_dir}/sg13g2_stdcell_{cells}.lib",
            f"{sram_dir}/RM_IHPSG13_2P_512x16_c2_bm_bist_{srams}.lib",
            f"{sram_dir}/RM_IHPSG13_2P_512x32_c2_bm_bist_{srams}.lib"]
    environment = dict(os.environ, HANDOFF=folder, MODE=mode, CORNER=corner, LIB_FILES=" ".join(libs))
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/handoff_sta.tcl"],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    match = re.search(rf"^handoff_sta: {mode} {corner} setup (\S+) hold (\S+)$", text, re.M)
    if status != 0 or not match:
        raise RuntimeError(f"no slack from the session, see {log}")
    if "handoff_sta: check_setup clean" not in text:
        raise RuntimeError(f"check_setup found something, see {log}")
    warnings = collections.Counter(re.findall(r"^Warning (\d+): .*?, (instance|net) (\S+?)(?::\S+)? not found", text, re.M))
    other = [line for line in text.splitlines() if line.startswith("Warning")
             and not re.search(r"(instance|net) \S+ not found", line)]
    return float(match.group(1)), float(match.group(2)), warnings, other


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--revision", nargs=3, action="append", required=True,
                        metavar=("NAME", "FOLDER", "SIGNOFF_REPORT"))
    parser.add_argument("--signoff-cells", required=True)
    parser.add_argument("--kit-cells", required=True)
    parser.add_argument("--srams", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    try:
        figures = {}
        for name, folder, report in args.revision:
            with open(report) as handle:
                figures[name] = json.load(handle)["figures"]
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            for name, folder, _ in args.revision:
                for libset, cells in (("sign-off", args.signoff_cells), ("kit", args.kit_cells)):
                    for mode in MODES:
                        for corner in CORNERS:
                            log = f"{args.work}/{name}_{libset}_{mode}_{corner}.log"
                            jobs[(name, libset, mode, corner)] = pool.submit(
                                session, cells, args.srams, folder, mode, corner, log)
            results = {key: job.result() for key, job in jobs.items()}
    except (OSError, KeyError, ValueError, RuntimeError) as error:
        print(f"handoff_sta: {error}", file=sys.stderr)
        return 1

    rows = []
    misses = 0
    notes = set()
    for name, _, _ in args.revision:
        for mode in MODES:
            for corner in CORNERS:
                for check, index in (("setup", 0), ("hold", 1)):
                    key = f"{check}_slack_{mode}_{CORNERS[corner][0]}_ns"
                    if key not in figures[name]:
                        print(f"handoff_sta: sign-off's report of {name} has no {key}", file=sys.stderr)
                        return 1
                    signoff = figures[name][key]
                    ours = results[(name, "sign-off", mode, corner)][index]
                    kit = results[(name, "kit", mode, corner)][index]
                    difference = ours - signoff
                    misses += abs(difference) > AGREE_NS
                    rows.append([name, mode, corner, check, f"{signoff:+.4f}", f"{ours:+.4f}",
                                 f"{difference:+.4f}", f"{kit:+.4f}", f"{kit - signoff:+.4f}"])
                for libset in ("sign-off", "kit"):
                    _, _, warnings, other = results[(name, libset, mode, corner)]
                    for (number, kind, item), count in warnings.items():
                        notes.add(f"{name}: warning {number}, {kind} {item} of the parasitics not in the netlist")
                    for line in other:
                        notes.add(f"{name}: {line}")

    header = ["Rev.", "Mode", "Corner", "Check", "Sign-off", "Hand-off", "Diff.", "Kit 0.1.4", "Diff."]
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [f".. Generated by scripts/handoff_sta.py for {args.label}; do not edit.", "", rule,
             " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, "", f"Hand-off figures more than {AGREE_NS} ns from sign-off's: {misses}.", ""]
    if notes:
        lines += ["Warnings of the sessions:", ""] + [f"- {note}" for note in sorted(notes)] + [""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
