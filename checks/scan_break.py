#!/usr/bin/env python3
# ====================================================================
# scan_break.py
# Copy of a netlist with one scan chain cut
# ====================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist with one scan chain cut")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the stitching step")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=300, help="flop whose scan input is cut")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    flops = None
    for line in open(args.chains):
        fields = line.split()
        if fields and fields[0] == str(args.chain):
            flops = fields[2:-1]
    if not flops or args.position >= len(flops):
        sys.exit(f"scan_break: chain {args.chain} has no flop {args.position}")
    victim = flops[args.position]

    # The cut scan input is tied to scan_en, as an unstitched flop is.
    text = open(args.netlist).read()
    name = re.escape("\\" + victim + " ") if not re.fullmatch(r"[A-Za-z_][\w$]*", victim) else \
        r"\b" + re.escape(victim) + r"\s"
    match = re.search(r"^\s*\S+\s+" + name + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"scan_break: {victim} is not in {args.netlist}")
    pins, count = re.subn(r"\.SI\([^)]*\)", ".SI(scan_en)", match.group(1))
    if count != 1:
        sys.exit(f"scan_break: {victim} has no SI pin")
    with open(args.output, "w") as handle:
        handle.write(text[:match.start(1)] + pins + text[match.end(1):])
    print(f"scan_break: chain {args.chain} cut at flop {args.position} ({victim}) in {args.output}")


if __name__ == "__main__":
    main()
