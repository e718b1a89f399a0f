#!/usr/bin/env python3
# Scan chain lengths from the stitch report

import re
import sys

CHAIN_COUNT = 8
CLOCKS = ("clk", "ring_clk")

header_pattern = re.compile(r"chain (\d+) (\d+) scan_in\[(\d+)\]")
element_pattern = re.compile(r"  (\S+) (\S+)")
lockup_pattern = re.compile(r"  lockup (\S+)")
end_pattern = re.compile(r"  scan_out\[(\d+)\]")


def fail(message):
    print(f"scan_expect: {message}", file=sys.stderr)
    sys.exit(1)


def parse(path):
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
                if index != port:
                    fail(f"{where}: chain {index} starts at scan_in[{port}]")
                if index in chains:
                    fail(f"{where}: chain {index} is listed twice")
                chain = {"index": index, "length": length, "flops": 0,
                         "lockups": [], "clocks": []}
                continue

            if chain is None:
                fail(f"{where}: line outside a chain: {line!r}")

            # End the chain at its scan output
            match = end_pattern.fullmatch(line)
            if match:
                if int(match.group(1)) != chain["index"]:
                    fail(f"{where}: chain {chain['index']} ends at scan_out[{match.group(1)}]")
                if chain["clocks"] and chain["clocks"][-1] == "lockup":
                    fail(f"{where}: chain {chain['index']} ends on a lockup latch")
                chains[chain["index"]] = chain
                chain = None
                continue

            # Count a lockup latch, which takes no clock of its own
            match = lockup_pattern.fullmatch(line)
            if match:
                if not chain["clocks"] or chain["clocks"][-1] != "ring_clk":
                    fail(f"{where}: lockup latch {match.group(1)} does not follow a ring_clk flop")
                chain["lockups"].append(match.group(1))
                chain["clocks"].append("lockup")
                continue

            # Count a flop
            match = element_pattern.fullmatch(line)
            if match and match.group(2) in CLOCKS:
                if chain["clocks"] and chain["clocks"][-1] == "lockup" and match.group(2) != "clk":
                    fail(f"{where}: lockup latch is followed by a {match.group(2)} flop")
                if match.group(2) == "clk" and "ring_clk" in chain["clocks"][-1:]:
                    fail(f"{where}: chain passes from ring_clk to clk without a lockup latch")
                chain["flops"] += 1
                chain["clocks"].append(match.group(2))
                continue

            fail(f"{where}: unparsed line: {line!r}")

    if chain is not None:
        fail(f"{path}: chain {chain['index']} has no scan_out line")
    return chains


def main():
    if len(sys.argv) != 3:
        fail("usage: scan_expect.py SCAN_CHAINS_REPORT ARGS_FILE")
    report_path, args_path = sys.argv[1:]
    print(f"scan_expect: reading {report_path}")
    chains = parse(report_path)

    # Check that every chain is there and its length adds up
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"expected chains 0 to {CHAIN_COUNT - 1}, found {sorted(chains)}")
    for index in range(CHAIN_COUNT):
        chain = chains[index]
        if chain["flops"] != chain["length"]:
            fail(f"chain {index}: header gives {chain['length']} flops, {chain['flops']} are listed")
        if chain["length"] == 0:
            fail(f"chain {index} is empty")
        lockups = ", ".join(chain["lockups"]) or "none"
        print(f"scan_expect: chain {index} expects {chain['length']} clocks (lockup latches: {lockups})")

    # Write the lengths as plusargs for the testbench
    with open(args_path, "w") as args:
        for index in range(CHAIN_COUNT):
            args.write(f"+chain_length{index}={chains[index]['length']}\n")
    print(f"scan_expect: wrote {args_path}")


if __name__ == "__main__":
    main()
