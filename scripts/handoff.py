#!/usr/bin/env python3
# Hand-off folder of one revision

import argparse
import csv
import difflib
import filecmp
import hashlib
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
AREA_TOLERANCE_UM2 = 0.01
SIZE_TOLERANCE_UM = 0.005


class HandoffError(Exception):
    pass


def say(message):
    print(f"handoff: {message}", flush=True)


def pin_lines(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if not line.startswith("#")]


def check_pin_order(layout_path, frozen_path):
    layout = pin_lines(layout_path)
    frozen = pin_lines(frozen_path)
    if not frozen:
        raise HandoffError(f"{frozen_path} lists no pins")
    if layout != frozen:
        difference = list(difflib.unified_diff(frozen, layout, frozen_path, layout_path, n=0, lineterm=""))
        raise HandoffError(f"{layout_path} differs from the frozen {frozen_path}:\n  "
                           + "\n  ".join(difference[:12]))
    say(f"pin order of {layout_path} equals {frozen_path} ({len(frozen)} pins)")


def overlap_area(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(width, 0.0) * max(height, 0.0)


def check_abstract(path, outline):
    """The abstract's MACRO must give the L as its OVERLAP outline."""
    width, height, notch_width, notch_height = outline
    die = (0.0, 0.0, width, height)
    notch = (width - notch_width, height - notch_height, width, height)
    with open(path) as handle:
        text = handle.read()

    macro = re.search(r"^MACRO rsse\s*$(.*?)^END rsse\s*$", text, re.S | re.M)
    if not macro:
        raise HandoffError(f"{path} has no MACRO rsse")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size or abs(float(size.group(1)) - width) > SIZE_TOLERANCE_UM \
            or abs(float(size.group(2)) - height) > SIZE_TOLERANCE_UM:
        raise HandoffError(f"{path}: SIZE is {size.group(0).strip() if size else 'missing'}, "
                           f"the frozen die is {width} BY {height}")

    # Collect rectangles by layer, in the pins and in the obstructions
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if not obstructions:
        raise HandoffError(f"{path}: MACRO rsse has no OBS section, so no OVERLAP outline")
    shapes = {}
    layer = None
    for line in obstructions.group(1).splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            shapes.setdefault(layer, [])
            continue
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match and layer:
            shapes[layer].append(tuple(float(value) for value in match.groups()))
        elif line.strip():
            raise HandoffError(f"{path}: unparsed obstruction line {line.strip()!r}")
    overlap = shapes.pop("OVERLAP", [])
    if not overlap:
        raise HandoffError(f"{path}: the OBS section of MACRO rsse holds no LAYER OVERLAP rectangles")

    # The OVERLAP boxes must tile the die less the notch exactly
    for box in overlap:
        if box[0] < -SIZE_TOLERANCE_UM or box[1] < -SIZE_TOLERANCE_UM \
                or box[2] > width + SIZE_TOLERANCE_UM or box[3] > height + SIZE_TOLERANCE_UM:
            raise HandoffError(f"{path}: OVERLAP box {box} leaves the die")
        if overlap_area(box, notch) > AREA_TOLERANCE_UM2:
            raise HandoffError(f"{path}: OVERLAP box {box} covers part of the notch {notch}")
    for first in range(len(overlap)):
        for second in range(first + 1, len(overlap)):
            if overlap_area(overlap[first], overlap[second]) > AREA_TOLERANCE_UM2:
                raise HandoffError(f"{path}: OVERLAP boxes {overlap[first]} and {overlap[second]} overlap")
    covered = sum((box[2] - box[0]) * (box[3] - box[1]) for box in overlap)
    l_area = width * height - notch_width * notch_height
    if abs(covered - l_area) > AREA_TOLERANCE_UM2:
        raise HandoffError(f"{path}: OVERLAP covers {covered:.3f} um2, the L is {l_area:.3f} um2")

    # Nothing of the block may stand in the notch
    for layer, boxes in shapes.items():
        for box in boxes:
            if overlap_area(box, notch) > AREA_TOLERANCE_UM2:
                raise HandoffError(f"{path}: obstruction {box} on {layer} reaches into the notch")
    for pin, port in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        for values in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", port):
            if overlap_area(tuple(float(value) for value in values), notch) > AREA_TOLERANCE_UM2:
                raise HandoffError(f"{path}: pin {pin} lies in the notch")
    say(f"{path}: OVERLAP is an L of {covered / 1e6:.4f} mm2 in {len(overlap)} boxes, "
        f"die {width:.2f} x {height:.2f} um less a {notch_width:.2f} x {notch_height:.2f} um notch")


def check_library(path, corner):
    with open(path) as handle:
        head = handle.read(4096)
    if not re.search(rf"^library\s*\(\s*rsse_{corner}\s*\)", head, re.M):
        raise HandoffError(f"{path} is not the library rsse_{corner}")


def check_same(first, second, what):
    if not filecmp.cmp(first, second, shallow=False):
        raise HandoffError(f"{first} differs from {second}: {what}")
    say(f"{first} equals {second}")


def copy_with_hash(source, target):
    digest = hashlib.sha256()
    size = 0
    with open(source, "rb") as reader, open(target, "wb") as writer:
        while True:
            chunk = reader.read(1 << 22)
            if not chunk:
                break
            digest.update(chunk)
            writer.write(chunk)
            size += len(chunk)
    if size != os.path.getsize(source):
        raise HandoffError(f"{source} changed size while it was copied")
    return size, digest.hexdigest()


def hash_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        for chunk in iter(lambda: reader.read(1 << 22), b""):
            digest.update(chunk)
    return os.path.getsize(path), digest.hexdigest()


# A path that leaves the folder: an absolute path of two parts or more, or a
# step up or home, at the start of a word
OUTSIDE_PATH = re.compile(rb"""(?:^|(?<=[\s"'{(=,]))(?:/[A-Za-z0-9_.+-]+/[A-Za-z0-9_.+/-]*|\.\./|~/)""", re.M)
# A constraint command that reads another file
READS_FILE = re.compile(rb"^\s*(?:source|include|read_sdc|read_liberty|read_verilog|package\s+require|load)\b", re.M)


def check_self_contained(folder, skip):
    """Every file that a tool reads names no file outside the folder."""
    found = []
    for name in sorted(os.listdir(folder)):
        if name in skip:
            continue
        path = f"{folder}/{name}"
        with open(path, "rb") as reader:
            offset = 0
            tail = b""
            while True:
                chunk = reader.read(1 << 24)
                if not chunk:
                    break
                text = tail + chunk
                # The last line may go on in the next chunk
                cut = text.rfind(b"\n") + 1 if len(chunk) == 1 << 24 else len(text)
                for pattern in (OUTSIDE_PATH, READS_FILE) if name.endswith(".sdc") else (OUTSIDE_PATH,):
                    for match in pattern.finditer(text, 0, cut):
                        line = text.count(b"\n", 0, match.start()) + offset + 1
                        found.append(f"{name}:{line}: {match.group(0).decode(errors='replace').strip()}")
                offset += text.count(b"\n", 0, cut)
                tail = text[cut:]
    if found:
        raise HandoffError(f"{len(found)} references outside the folder, first ones:\n  "
                           + "\n  ".join(found[:8]))
    say(f"no file in {folder} names a path outside it")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--make", required=True, help="make command that built this revision")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--final-netlist", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--layout-synth", required=True, help="the netlist that the layout read")
    parser.add_argument("--scan-report", required=True)
    parser.add_argument("--pin-order", required=True, help="frozen pin order")
    parser.add_argument("--outline", required=True, type=float, nargs=4,
                        metavar=("WIDTH", "HEIGHT", "NOTCH_WIDTH", "NOTCH_HEIGHT"))
    args = parser.parse_args()

    make = args.make
    views = args.views
    files = [
        ("rsse.gds", args.gds, f"{make} gds"),
        ("rsse.lef", f"{views}/rsse.lef", f"{make} views"),
    ] + [
        (f"rsse_{corner}.lib", f"{views}/rsse_{corner}.lib", f"{make} views") for corner in CORNERS
    ] + [
        ("rsse.v", f"{views}/rsse.v", f"{make} views"),
        ("rsse_synth.v", args.synth, f"{make} synth"),
    ] + [
        (f"rsse_{corner}.spef", f"{views}/rsse_{corner}.spef", f"{make} views") for corner in CORNERS
    ] + [
        (f"rsse_{mode}_{corner}.sdc", f"{views}/rsse_{mode}_{corner}.sdc", f"{make} views")
        for mode in MODES for corner in CORNERS
    ] + [
        ("rsse.pin_order", args.pin_order,
         f"committed at RTL freeze, equal to {views}/rsse.pin_order from {make} views"),
    ]
    scan_name = "rsse_scan_chains.txt"

    # Check every input before anything is copied
    say(f"revision {args.revision}: checking the inputs")
    inputs = [source for _, source, _ in files] + [args.final_netlist, args.layout_synth,
                                                   args.scan_report, f"{views}/rsse.pin_order"]
    try:
        missing = [path for path in inputs if not os.path.isfile(path) or os.path.getsize(path) == 0]
        if missing:
            raise HandoffError("missing or empty: " + ", ".join(missing))
        check_pin_order(f"{views}/rsse.pin_order", args.pin_order)
        check_abstract(f"{views}/rsse.lef", args.outline)
        for corner in CORNERS:
            check_library(f"{views}/rsse_{corner}.lib", corner)
        check_same(f"{views}/rsse.v", args.final_netlist, "the views and the final netlist come from different layouts")
        check_same(args.synth, args.layout_synth, "the layout was not built from this synthesis")
    except HandoffError as error:
        say(f"revision {args.revision}: {error}")
        say(f"revision {args.revision}: FAIL, nothing copied")
        sys.exit(1)

    # Fill a staging folder and rename it when complete
    folder = args.folder.rstrip("/")
    staging = f"{folder}.partial"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    rows = []
    try:
        scan_command = ["python3", "scripts/scan_description.py", "--revision", args.revision,
                        "--report", args.scan_report, "--netlist", args.final_netlist,
                        "--pins", args.pin_order, "--output", f"{staging}/{scan_name}"]
        say("running " + " ".join(scan_command))
        if subprocess.run(scan_command).returncode != 0:
            raise HandoffError("the scan chain description failed")

        for name, source, command in files:
            size, digest = copy_with_hash(source, f"{staging}/{name}")
            rows.append((name, size, digest, source, command))
            say(f"copied {source} to {name}, {size} bytes")
        size, digest = hash_file(f"{staging}/{scan_name}")
        rows.append((scan_name, size, digest, f"{args.scan_report} and {args.final_netlist}",
                     " ".join(scan_command)))

        # The GDS is binary, and the manifest gives each file's source in the
        # project, which no tool reads
        check_self_contained(staging, {"rsse.gds"})

        with open(f"{staging}/MANIFEST.csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(("file", "bytes", "sha256", "source", "command"))
            writer.writerows(rows)
    except (HandoffError, OSError) as error:
        shutil.rmtree(staging, ignore_errors=True)
        say(f"revision {args.revision}: {error}")
        say(f"revision {args.revision}: FAIL, staging folder removed")
        sys.exit(1)

    shutil.rmtree(folder, ignore_errors=True)
    os.rename(staging, folder)
    say(f"revision {args.revision}: {len(rows)} files and MANIFEST.csv in {folder}")
    say(f"revision {args.revision}: PASS")


if __name__ == "__main__":
    main()
