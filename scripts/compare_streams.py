#!/usr/bin/env python3
# Output stream comparison

import argparse
import re
import sys

LINE = re.compile(r"^([0-9a-f]) ([0-9a-f]{2}) ([0-9a-f]{2}) ([0-9a-f]) ([0-9a-f]{2}) ([0-9a-f]{2})$")


def signed8(text):
    value = int(text, 16)
    return value - 256 if value > 127 else value


def symbols(line):
    fields = LINE.match(line).groups()
    return [(int(fields[0], 16), signed8(fields[1]), signed8(fields[2])),
            (int(fields[3], 16), signed8(fields[4]), signed8(fields[5]))]


def read_stream(name, path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, f"{name}: cannot read {path} ({error.strerror})"
    if not lines:
        return None, f"{name}: {path} holds no output pair"
    for number, line in enumerate(lines, 1):
        if not LINE.match(line):
            return None, f"{name}: {path} line {number} is not an output pair: {line!r}"
    print(f"compare: {name}: {len(lines)} output pairs from {path}", flush=True)
    return lines, None


def main():
    parser = argparse.ArgumentParser(description="Compare two output streams bit for bit.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--names", nargs=2, default=["first", "second"], metavar=("FIRST", "SECOND"))
    parser.add_argument("--pairs", type=int, help="the number of output pairs that each stream must hold")
    args = parser.parse_args()

    # Read both streams
    problems = []
    streams = []
    for name, path in zip(args.names, (args.first, args.second)):
        lines, problem = read_stream(name, path)
        streams.append(lines)
        if problem:
            problems.append(problem)
    if problems:
        for problem in problems:
            print(f"compare: {problem}")
        print("COMPARE FAIL " + problems[0])
        return 1
    first, second = streams

    # Check the lengths
    if args.pairs is not None:
        for name, lines in zip(args.names, streams):
            if len(lines) != args.pairs:
                problems.append(f"{name} holds {len(lines)} output pairs, not {args.pairs}")
    if len(first) != len(second):
        problems.append(f"{args.names[0]} holds {len(first)} output pairs and {args.names[1]} {len(second)}")

    # Find the first difference and count the differing symbols
    common = min(len(first), len(second))
    first_line = None
    differing = 0
    for index in range(common):
        if first[index] != second[index]:
            if first_line is None:
                first_line = index + 1
            differing += sum(a != b for a, b in zip(symbols(first[index]), symbols(second[index])))
    if first_line is not None:
        index = first_line - 1
        print(f"compare: first difference at line {first_line} (output pair {index}, symbols {2 * index} "
              f"and {2 * index + 1}, block {2 * index // 128})")
        for name, lines in zip(args.names, streams):
            decoded = ", ".join(f"label {label} i {i} q {q}" for label, i, q in symbols(lines[index]))
            print(f"compare:   {name:>12}: {lines[index]}   ({decoded})")
        problems.insert(0, f"{differing} of {2 * common} symbols differ, the first at line {first_line}")

    for problem in problems:
        print(f"compare: {problem}")
    if problems:
        print("COMPARE FAIL " + problems[0])
        return 1
    print(f"COMPARE PASS {common} output pairs ({2 * common} symbols) are bit-identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
