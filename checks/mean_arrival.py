#!/usr/bin/env python3
# ====================================================================
# mean_arrival.py
# Mean register clock arrival against a reference layout
# ====================================================================

import argparse
import re
import sys

CORNERS = ("slow", "fast")


def means(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL  mean arrival: {path} cannot be read ({error.strerror})")
        sys.exit(1)
    found = {}
    for corner in CORNERS:
        match = re.search(rf"^{corner}\s+latency\s+.*mean\s+(-?[\d.]+) ps, over (\d+) registers", text, re.M)
        if not match:
            print(f"FAIL  mean arrival: {path} gives no {corner} mean latency")
            sys.exit(1)
        found[corner] = (float(match.group(1)), int(match.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser(description="Mean register arrival within a bound of a reference")
    parser.add_argument("--reference", required=True, help="final summary of the reference layout")
    parser.add_argument("--layout", required=True, help="final summary of the layout under check")
    parser.add_argument("--within", type=float, required=True, help="bound in ps")
    args = parser.parse_args()

    reference = means(args.reference)
    layout = means(args.layout)
    failures = 0
    for corner in CORNERS:
        value, registers = layout[corner]
        target, _ = reference[corner]
        verdict = "PASS" if abs(value - target) <= args.within else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  mean arrival {corner} {value:.1f} ps over {registers} registers, "
              f"reference {target:.1f} ps, {value - target:+.1f} ps (within {args.within:g} ps)")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
