#!/usr/bin/env python3
# ====================================================================
# saif_window.py
# Window activity from two cumulative SAIF files
# ====================================================================

import argparse
import re
import sys

NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (.+?)\s*$")
DURATION = re.compile(r"^\s*\(DURATION (\d+)\)\s*$")
TIMESCALE = re.compile(r"^\s*\(TIMESCALE (\d+)\s*(\w+)\)\s*$")
UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def walk(path):
    """Yield the file's lines with the instance path of every net line."""
    stack = []
    with open(path) as handle:
        for line in handle:
            match = NET.match(line)
            if match:
                yield line, "/".join(s for s in stack if s is not None), match
                continue
            match = INSTANCE.match(line)
            if match:
                stack.append(match.group(1))
                yield line, None, None
                continue
            stripped = line.strip()
            if stripped == "(NET":
                stack.append(None)
            elif stripped == ")" and stack:
                stack.pop()
            yield line, None, None


def header_of(path):
    tick = None
    with open(path) as handle:
        for line in handle:
            match = TIMESCALE.match(line)
            if match:
                tick = int(match.group(1)) * UNITS[match.group(2)]
            match = DURATION.match(line)
            if match and tick:
                return int(match.group(1)), tick
    sys.exit(f"saif_window: no TIMESCALE and DURATION in {path}")


def main():
    parser = argparse.ArgumentParser(description="Activity of a time window from two cumulative SAIF files")
    parser.add_argument("--start", required=True, help="SAIF from time 0 to the start of the window")
    parser.add_argument("--end", required=True, help="SAIF from time 0 to the end of the window")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    start = {}
    for _, where, match in walk(args.start):
        if match:
            start[where + "/" + match.group(1)] = [int(v) for v in match.groups()[1:]]

    begin, tick = header_of(args.start)
    finish, end_tick = header_of(args.end)
    if tick != end_tick:
        sys.exit(f"saif_window: {args.start} and {args.end} differ in TIMESCALE")
    if finish <= begin:
        sys.exit(f"saif_window: window from {begin} to {finish} is empty")

    nets = 0
    missing = 0
    with open(args.output, "w") as output:
        for line, where, match in walk(args.end):
            if DURATION.match(line):
                output.write(f"(DURATION {finish - begin})\n")
                continue
            if not match:
                output.write(line)
                continue
            values = [int(v) for v in match.groups()[1:]]
            before = start.get(where + "/" + match.group(1))
            if before is None:
                missing += 1
                before = [0] * 6
            window = [a - b for a, b in zip(values, before)]
            if min(window) < 0:
                sys.exit(f"saif_window: {where}/{match.group(1)} runs backwards, the files are not of one run")
            names = ("T0", "T1", "TZ", "TX", "TB", "TC")
            fields = " ".join(f"({name} {value})" for name, value in zip(names, window))
            indent = line[:len(line) - len(line.lstrip())]
            output.write(f"{indent}({match.group(1)} {fields})\n")
            nets += 1

    if missing:
        sys.exit(f"saif_window: {missing} nets of {args.end} are not in {args.start}")
    print(f"saif_window: {nets} nets over {(finish - begin) * tick:.3f} ns in {args.output}")


if __name__ == "__main__":
    main()
