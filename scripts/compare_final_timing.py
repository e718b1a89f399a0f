#!/usr/bin/env python3
"""Compare the router's final timing with sign-off's, endpoint by endpoint.

For each mode, the ten worst setup endpoints at the slow corner and the ten
worst hold endpoints at the fast corner are taken from the router's own
final timing: the kit's cell Liberty, the router's extraction with sign-off's
corner scaling, and the constraints that the router's final report read (the
flow's written SDC in func, the committed one in shift, which that report
never read). The same endpoints are then timed with one input changed at a
time, up to the inputs that sign-off uses, and sign-off's own slack is read
from its run folder:

    router     kit Liberty, router extraction, router's constraints, both
               corners in one session
    sdc        kit Liberty, router extraction, committed constraints
    liberty    sign-off's Liberty, router extraction, committed constraints
    final      sign-off's Liberty, final extraction, committed constraints
               (the final report of the Makefile)
    sign-off   sign-off's timing check (its sta.tsv): the worst path to the
               endpoint, which may start elsewhere

The first four time the router's worst path to each endpoint, through its
startpoint.
It writes an RST fragment with a table for each mode and check, the clock,
pessimism and margin terms of the router's and the final timing for each
endpoint, and the stage increments of the worst setup path in func. Every
session runs scripts/timing_paths.tcl in the layout shell given by
--layout-shell. A missing file, a failed session or an endpoint with no
sign-off slack stops it with exit status 1.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "1.12"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C", "0.88"),
}
CHECKS = (("setup", "max", "slow"), ("hold", "min", "fast"))
VARIANTS = ("router", "sdc", "liberty", "final")
NS = 1e9


class CompareError(Exception):
    pass


def libs(cells_dir, sram_dir, corner):
    cells, srams = CORNERS[corner][:2]
    return [f"{cells_dir}/sg13g2_stdcell_{cells}.lib",
            f"{sram_dir}/RM_IHPSG13_2P_512x16_c2_bm_bist_{srams}.lib",
            f"{sram_dir}/RM_IHPSG13_2P_512x32_c2_bm_bist_{srams}.lib"]


def scaled_spef(source, target, scale):
    """Copy SOURCE with its capacitance unit scaled, once."""
    if os.path.exists(target):
        return
    done = 0
    with open(source) as reader, open(target + ".partial", "w") as writer:
        for line in reader:
            if done == 0 and line.strip() == "*C_UNIT 1 PF":
                line = f"*C_UNIT {scale} PF\n"
                done = 1
            writer.write(line)
    if not done:
        raise CompareError(f"{source} has no *C_UNIT 1 PF line")
    os.replace(target + ".partial", target)


def run_session(args, settings, log):
    environment = dict(os.environ, PROJECT_ROOT=os.getcwd(), **settings)
    command = args.layout_shell.split() + ["scripts/timing_paths.tcl"]
    with open(log, "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(settings["OUT"]):
        raise CompareError(f"session failed, see {log}")
    with open(settings["OUT"]) as handle:
        return json.load(handle)


def signoff_slacks(folder, mode, corner, side):
    path = f"{folder}/timing/{mode}/{CORNERS[corner][0]}/sta.tsv"
    if not os.path.isfile(path):
        raise CompareError(f"no sign-off timing facts {path}")
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side:
                slack = float(fields[4])
                slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        raise CompareError(f"{path} holds no {side} slack lines")
    return slacks


def terms(check):
    """Launch and capture clock arrivals, pessimism removal, margin, data path."""
    # A port or a path under set_max_delay -ignore_clock_latency has no clock path
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else 0.0
    return {
        "slack": check["slack"] * NS,
        "launch": launch * NS,
        "capture": capture * NS,
        "crpr": check.get("crpr", 0.0) * NS,
        "margin": check.get("margin", 0.0) * NS,
        "data": (check["data_arrival_time"] - launch) * NS,
    }


def short(name):
    name = re.sub(r"\$_[A-Z0-9_]+_", "", name)
    return name.replace("g_engine[", "e[").replace(".u_engine.", ".").replace("u_trellis.", "trellis.")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--results", required=True, help="the layout's results folder")
    parser.add_argument("--final", required=True, help="folder with rsse_slow.spef and rsse_fast.spef")
    parser.add_argument("--signoff", required=True, help="a sign-off run folder with its timing check")
    parser.add_argument("--kit-cells", required=True)
    parser.add_argument("--signoff-cells", required=True)
    parser.add_argument("--srams", required=True)
    parser.add_argument("--layout-shell", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--label", required=True, help="run and revision, for the fragment's header")
    parser.add_argument("--output", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    try:
        results = args.results
        for path in (f"{results}/6_final.odb", f"{results}/6_final.spef", f"{results}/6_1_fill.sdc",
                     f"{args.final}/rsse_slow.spef", f"{args.final}/rsse_fast.spef"):
            if not os.path.isfile(path):
                raise CompareError(f"missing {path}")
        os.makedirs(args.work, exist_ok=True)
        for corner, (_, _, scale) in CORNERS.items():
            scaled_spef(f"{results}/6_final.spef", f"{args.work}/router_{corner}.spef", scale)

        def settings(variant, mode, corner, side, endpoints, stem):
            cells = args.kit_cells if variant in ("router", "sdc") else args.signoff_cells
            spef = f"{args.final}/rsse_{corner}.spef" if variant == "final" else f"{args.work}/router_{corner}.spef"
            flow_sdc = variant == "router" and mode == "func"
            two_corners = {}
            if variant == "router":
                # As the router's final report: both corners in one session
                two_corners = {"CORNER": corner,
                               "SLOW_LIB_FILES": " ".join(libs(cells, args.srams, "slow")),
                               "FAST_LIB_FILES": " ".join(libs(cells, args.srams, "fast")),
                               "SLOW_SPEF": f"{args.work}/router_slow.spef",
                               "FAST_SPEF": f"{args.work}/router_fast.spef"}
            return {
                **two_corners,
                "LIB_FILES": " ".join(libs(cells, args.srams, corner)),
                "DATABASE": f"{results}/6_final.odb",
                "SPEF": spef,
                "SDC": f"{results}/6_1_fill.sdc" if flow_sdc else f"constraints/{mode}.sdc",
                "SDC_KIND": "flow" if flow_sdc else "committed",
                "PATH_DELAY": side,
                "ENDPOINTS": endpoints,
                "THROUGH": f"{args.work}/{mode}_{check}_router.through" if endpoints else "",
                "WORST_OUT": f"{stem}.endpoints",
                "OUT": f"{stem}.json",
            }

        groups = [(mode, check, side, corner) for mode in ("func", "shift") for check, side, corner in CHECKS]
        paths = {}
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            futures = {}
            for mode, check, side, corner in groups:
                stem = f"{args.work}/{mode}_{check}_router"
                futures[(mode, check, "router")] = pool.submit(
                    run_session, args, settings("router", mode, corner, side, "", stem), stem + ".log")
            for key, future in futures.items():
                paths[key] = future.result()
            # The other inputs time the router's worst path to each endpoint
            for mode, check, side, corner in groups:
                with open(f"{args.work}/{mode}_{check}_router.through", "w") as handle:
                    handle.write("\n".join(path["startpoint"] for path in paths[(mode, check, "router")]) + "\n")
            futures = {}
            for mode, check, side, corner in groups:
                endpoints = f"{args.work}/{mode}_{check}_router.endpoints"
                for variant in VARIANTS[1:]:
                    stem = f"{args.work}/{mode}_{check}_{variant}"
                    futures[(mode, check, variant)] = pool.submit(
                        run_session, args, settings(variant, mode, corner, side, endpoints, stem), stem + ".log")
            for key, future in futures.items():
                paths[key] = future.result()

        lines = [f".. Generated by scripts/compare_final_timing.py for {args.label}; do not edit.", ""]
        worst_func_setup = None
        for mode, check, side, corner in groups:
            signoff = signoff_slacks(args.signoff, mode, corner, side)
            rows, term_rows = [], []
            for index, router in enumerate(paths[(mode, check, "router")]):
                endpoint = router["endpoint"]
                cells = [str(index + 1), short(endpoint)]
                for variant in VARIANTS:
                    found = paths[(mode, check, variant)][index]
                    if found["endpoint"] != endpoint:
                        raise CompareError(f"{variant} timed {found['endpoint']} in place of {endpoint}")
                    cells.append(f"{found['slack'] * NS:+.3f}")
                if endpoint not in signoff:
                    raise CompareError(f"sign-off has no {side} slack for {endpoint}")
                cells.append(f"{signoff[endpoint]:+.3f}")
                rows.append(cells)
                before = terms(router)
                after = terms(paths[(mode, check, "final")][index])
                term_rows.append([str(index + 1)] + [f"{after[name] - before[name]:+.3f}"
                                                     for name in ("launch", "capture", "crpr", "margin", "data", "slack")])
                if mode == "func" and check == "setup" and index == 0:
                    worst_func_setup = (router, paths[(mode, check, "final")][index])
            title = f"{mode}, {check} at the {corner} corner"
            lines += [title, "~" * len(title), ""]
            lines += table(["#", "Endpoint", "router", "sdc", "liberty", "final", "sign-off"], rows)
            lines += ["", "Final minus router, ns:", ""]
            lines += table(["#", "launch", "capture", "CRPR", "margin", "data path", "slack"], term_rows)
            lines.append("")

        router, final = worst_func_setup
        if [stage["pin"] for stage in router["source_path"]] != [stage["pin"] for stage in final["source_path"]]:
            lines += ["The worst func setup path takes another route in the final timing; "
                      "its stages are not compared.", ""]
        else:
            title = f"Stages of the worst func setup path, to {short(router['endpoint'])}"
            lines += [title, "~" * len(title), ""]
            rows = []
            previous = [None, None]
            for before, after in zip(router["source_path"], final["source_path"]):
                increments = []
                for slot, stage in enumerate((before, after)):
                    increments.append(0.0 if previous[slot] is None else (stage["arrival"] - previous[slot]) * NS)
                    previous[slot] = stage["arrival"]
                capacitance = [f"{stage['capacitance'] * 1e12:.4f}" if "capacitance" in stage else ""
                               for stage in (before, after)]
                rows.append([short(before["pin"]), capacitance[0], capacitance[1],
                             f"{increments[0]:.4f}", f"{increments[1]:.4f}", f"{increments[1] - increments[0]:+.4f}"])
            lines += table(["Pin", "C router pF", "C final pF", "router ns", "final ns", "difference"], rows)
            lines.append("")

        with open(args.output, "w") as handle:
            handle.write("\n".join(lines))
        print(f"compare_final_timing: wrote {args.output}")
        return 0
    except (CompareError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"compare_final_timing: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
