#!/usr/bin/env python3
# ====================================================================
# power_ratio.py
# Idle against full-load standard-cell power
# ====================================================================

import argparse
import json
import re
import sys

LIMIT = 15.0                    # percent of full load
ANNOTATED = 95.0                # percent of pins that must carry activity
PARASITICS = 1.0                # percent of nets that may lack parasitics
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")


def read_report(path):
    report = json.load(open(path))
    missing = [group for group in GROUPS + ("Total",) if group not in report]
    if missing:
        sys.exit(f"FAIL  idle power: {path} has no {', '.join(missing)} group")
    return report


# Summed by group, because the total less the macros loses the digits
def standard_cells(report):
    return sum(report[group]["total"] for group in ("Sequential", "Combinational", "Clock"))


def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power")
    parser.add_argument("--load", required=True, help="power report of the full-load window, JSON")
    parser.add_argument("--idle", required=True, help="power report of the idle window, JSON")
    parser.add_argument("--log", required=True, help="log with the activity annotation of both windows")
    parser.add_argument("--parasitics", default="", help="source of the parasitics, for the record")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    load = read_report(args.load)
    idle = read_report(args.idle)

    # Both windows must annotate nearly every pin
    text = open(args.log).read()
    annotated = [int(v) for v in re.findall(r"^saif\s+(\d+)$", text, re.M)]
    unannotated = [int(v) for v in re.findall(r"^unannotated\s+(\d+)$", text, re.M)]
    if len(annotated) != 2 or len(unannotated) != 2:
        print(f"FAIL  idle power: {args.log} does not give the annotation of both windows")
        sys.exit(1)
    shares = [100.0 * a / (a + u) if a + u else 0.0 for a, u in zip(annotated, unannotated)]

    print("Power at TT (mW)")
    print(f"  {'group':14s} {'load':>9s} {'idle':>9s}")
    for group in GROUPS + ("Total",):
        print(f"  {group:14s} {1e3 * load[group]['total']:9.3f} {1e3 * idle[group]['total']:9.3f}")
    full = standard_cells(load)
    quiet = standard_cells(idle)
    print(f"  {'standard cells':14s} {1e3 * full:9.3f} {1e3 * quiet:9.3f}")
    print(f"  pins annotated  {shares[0]:8.1f}% {shares[1]:8.1f}%")
    if args.parasitics:
        print(f"  parasitics      {args.parasitics}")
    print()

    # Extracted parasitics must be of this layout
    nets = re.search(r"Created (\d+) nets", text)
    missing = re.search(r"Found (\d+) unannotated drivers", text)
    if missing and nets and 100.0 * int(missing.group(1)) / int(nets.group(1)) > PARASITICS:
        print(f"FAIL  idle power: {missing.group(1)} of {nets.group(1)} nets have no parasitics")
        sys.exit(1)
    if min(shares) < ANNOTATED:
        print(f"FAIL  idle power: activity on {min(shares):.1f}% of pins, at least {ANNOTATED:g}% needed")
        sys.exit(1)
    if full <= 0.0:
        print("FAIL  idle power: no standard-cell power at full load")
        sys.exit(1)

    ratio = 100.0 * quiet / full
    ok = ratio <= args.limit
    print(f"{'PASS' if ok else 'FAIL'}  idle power {ratio:.1f}% of full load "
          f"({1e3 * quiet:.3f} of {1e3 * full:.3f} mW standard cells at TT, at most {args.limit:g}%)")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
