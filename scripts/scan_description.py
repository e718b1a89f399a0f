#!/usr/bin/env python3
# Scan chain description for test integration

import argparse
import re
import sys

CHAIN_COUNT = 8
CLOCKS = ("clk", "ring_clk")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

header_pattern = re.compile(r"chain (\d+) (\d+) scan_in\[(\d+)\]")
lockup_pattern = re.compile(r"  lockup (\S+)")
flop_pattern = re.compile(r"  (\S+) (\S+)")
end_pattern = re.compile(r"  scan_out\[(\d+)\]")

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
port_pattern = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def fail(message):
    print(f"scan_description: {message}", file=sys.stderr)
    print("scan_description: FAIL", file=sys.stderr)
    sys.exit(1)


def plain(name):
    """Object name without Verilog or DEF escapes."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def read_report(path):
    chains = {}
    chain = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"

            # Start a chain
            match = header_pattern.fullmatch(line)
            if match:
                if chain is not None:
                    fail(f"{where}: chain {chain['index']} has no scan_out line")
                index, length, port = (int(group) for group in match.groups())
                if index != port or index in chains:
                    fail(f"{where}: unexpected chain header {line!r}")
                chain = {"index": index, "length": length, "elements": []}
                continue
            if chain is None:
                fail(f"{where}: line outside a chain: {line!r}")

            # End it at its scan output
            match = end_pattern.fullmatch(line)
            if match:
                if int(match.group(1)) != chain["index"]:
                    fail(f"{where}: chain {chain['index']} ends at scan_out[{match.group(1)}]")
                chains[chain["index"]] = chain
                chain = None
                continue

            # Take a lockup latch or a register
            match = lockup_pattern.fullmatch(line)
            if match:
                chain["elements"].append({"name": plain(match.group(1)), "kind": "lockup"})
                continue
            match = flop_pattern.fullmatch(line)
            if match and match.group(2) in CLOCKS:
                chain["elements"].append({"name": plain(match.group(1)), "kind": "flop",
                                          "clock": match.group(2)})
                continue
            fail(f"{where}: unparsed line: {line!r}")
    if chain is not None:
        fail(f"{path}: chain {chain['index']} has no scan_out line")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path}: expected chains 0 to {CHAIN_COUNT - 1}, found {sorted(chains)}")
    return chains


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    inputs = set()
    outputs = set()
    for direction, high, low, name in port_pattern.findall(text):
        bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        (inputs if direction == "input" else outputs).update(bits)
    instances = {}
    drivers = {}
    for cell, name, body in instance_pattern.findall(text):
        if cell == "module":
            continue
        name = plain(name)
        pins = {pin: plain(net) for pin, net in pin_pattern.findall(body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    if not instances or "scan_out[0]" not in outputs:
        fail(f"{path}: no instances or no scan_out port found")
    return inputs, instances, drivers


class Netlist:
    def __init__(self, path):
        self.inputs, self.instances, self.drivers = read_netlist(path)

    def source(self, net, through_gates=False):
        """Trace a net back through buffers, delay cells and inverters.

        Returns (kind, name, pin, inversions, cells passed). Clock traces also
        pass clock gates.
        """
        inversions = 0
        passed = []
        for _ in range(64):
            if net in self.inputs:
                return "port", net, None, inversions, passed
            if net not in self.drivers:
                return "none", net, None, inversions, passed
            name, pin = self.drivers[net]
            cell, pins = self.instances[name]
            if re.search(r"_(buf|dlygate\w*)_\d+$", cell) and "A" in pins:
                net = pins["A"]
            elif re.search(r"_inv_\d+$", cell) and "A" in pins:
                net = pins["A"]
                inversions += 1
            elif through_gates and "gcp" in cell and pin == "GCLK":
                net = pins["CLK"]
            else:
                return "inst", name, pin, inversions, passed
            passed.append(name)
        return "none", net, None, inversions, passed


def check_chain(netlist, chain):
    index = chain["index"]
    previous = ("port", f"scan_in[{index}]", None)
    inversions = 0
    flops = 0
    for element in chain["elements"]:
        name = element["name"]
        if name not in netlist.instances:
            fail(f"chain {index}: {name} is not in the netlist")
        cell, pins = netlist.instances[name]
        element["cell"] = cell

        # Check the link from the previous element
        data_pin = "D" if element["kind"] == "lockup" else "SCD"
        if data_pin not in pins:
            fail(f"chain {index}: {name} ({cell}) has no {data_pin} pin")
        kind, source, pin, inverted, _ = netlist.source(pins[data_pin])
        if (kind, source, pin) != previous:
            fail(f"chain {index}: {name}/{data_pin} is driven by {kind} {source} {pin or ''}, "
                 f"not by {previous[1]} {previous[2] or ''}")
        inversions += inverted

        # Check the clock that the report gives
        clock_pin = "GATE_N" if element["kind"] == "lockup" else "CLK"
        kind, clock, _, _, _ = netlist.source(pins.get(clock_pin, ""), through_gates=True)
        if kind != "port":
            fail(f"chain {index}: the clock of {name} leads to {kind} {clock}, not to a clock port")
        if element["kind"] == "flop" and clock != element["clock"]:
            fail(f"chain {index}: {name} runs on {clock}, the report says {element['clock']}")
        element["clock"] = clock
        if element["kind"] == "flop":
            flops += 1
        previous = ("inst", name, "Q")

    if flops != chain["length"]:
        fail(f"chain {index}: header gives {chain['length']} registers, {flops} are listed")

    # Check that scan_out comes from the last register
    last = chain["elements"][-1]
    kind, source, pin, inverted, passed = netlist.source(f"scan_out[{index}]")
    if (kind, source, pin) != ("inst", last["name"], "Q") or last["kind"] != "flop":
        fail(f"chain {index}: scan_out[{index}] is driven by {kind} {source} {pin or ''}, "
             f"not by the last register {last['name']}")
    chain["scan_out_cells"] = passed
    chain["inversions"] = inversions + inverted


def domains(chain):
    """Clock domains and lockup latches in shift order, with register counts."""
    parts = []
    for element in chain["elements"]:
        if element["kind"] == "lockup":
            parts.append(f"lockup {element['name']}")
        elif parts and parts[-1][0] == element["clock"]:
            parts[-1][1] += 1
        else:
            parts.append([element["clock"], 1])
    return ", ".join(part if isinstance(part, str) else f"{part[0]} ({part[1]})" for part in parts)


def read_pins(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            edge, _, pin, layer, x, y = line.split()
            pins[pin] = f"{edge} {layer} ({x}, {y})"
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--report", required=True, help="stitch report, scan_chains.txt")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--pins", required=True, help="pin order file")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    print(f"scan_description: reading {args.report}")
    chains = read_report(args.report)
    print(f"scan_description: reading {args.netlist}")
    netlist = Netlist(args.netlist)
    pins = read_pins(args.pins)

    # Check every chain against the netlist
    seen = set()
    for index in range(CHAIN_COUNT):
        chain = chains[index]
        check_chain(netlist, chain)
        names = {element["name"] for element in chain["elements"]}
        if names & seen:
            fail(f"chain {index} shares registers with an earlier chain")
        seen |= names
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if port not in pins:
                fail(f"{port} is not in {args.pins}")
        print(f"scan_description: chain {index} traced, {chain['length']} registers, "
              f"scan_out[{index}] from {chain['elements'][-1]['name']}")

    # Every scan register of the netlist must sit in a chain
    scan_cells = {name for name, (cell, cell_pins) in netlist.instances.items() if "SCD" in cell_pins}
    unchained = scan_cells - seen
    if unchained:
        fail(f"{len(unchained)} scan registers are in no chain, first {sorted(unchained)[0]}")

    # Write the description
    with open(args.output, "w") as out:
        out.write(f"# Scan chains of rsse, revision {args.revision}\n")
        out.write("# Generated by scripts/scan_description.py, do not edit, from the stitch report\n")
        out.write(f"# {args.report} and the final netlist {args.netlist}.\n")
        out.write("#\n")
        out.write("# Shift with test_mode = 1 and scan_en = 1, one tester clock on clk and ring_clk\n")
        out.write("# and both resets inactive. Each rising clock edge moves every chain one place\n")
        out.write("# towards scan_out. Position 0 is the register next to scan_in, so the bit\n")
        out.write("# shifted in first ends at the last position, and after capture the register at\n")
        out.write("# the last position appears first on scan_out. A lockup latch takes no place,\n")
        out.write("# and its row gives the clock whose low phase opens it.\n")
        out.write("# Every link was traced in the final netlist through buffers and delay cells.\n")
        out.write("#\n")
        out.write("# chain scan_in scan_out length inverted clock_domains_in_shift_order\n")
        for index in range(CHAIN_COUNT):
            chain = chains[index]
            inverted = "yes" if chain["inversions"] % 2 else "no"
            out.write(f"# {index} scan_in[{index}] scan_out[{index}] {chain['length']} {inverted} "
                      f"{domains(chain)}\n")
        out.write("#\n")
        out.write("# pin edge layer (x_um, y_um)\n")
        for index in range(CHAIN_COUNT):
            for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
                out.write(f"# {port} {pins[port]}\n")
        out.write("#\n")
        out.write("# chain position instance cell clock\n")
        for index in range(CHAIN_COUNT):
            position = 0
            for element in chains[index]["elements"]:
                if element["kind"] == "lockup":
                    out.write(f"{index} lockup {element['name']} {element['cell']} {element['clock']}\n")
                    continue
                out.write(f"{index} {position} {element['name']} {element['cell']} {element['clock']}\n")
                position += 1
    print(f"scan_description: wrote {args.output}")


if __name__ == "__main__":
    main()
