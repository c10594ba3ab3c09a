#!/usr/bin/env python3
# ====================================================================
# check_vt.py
# Threshold-voltage mix of the placed standard cells
# ====================================================================

import argparse
import re
import sys

SLVT_LIMIT = 32.0               # percent of the standard cells


def main():
    parser = argparse.ArgumentParser(description="Threshold-voltage mix of the placed standard cells")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    counts = {"L": 0, "R": 0, "SL": 0}
    for master in re.findall(r"^\s*- \S+ (\S+)", components, re.M):
        # Taps and fill are physical only and are not counted
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if match:
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if not total:
        sys.exit("check_vt: no standard cells in the DEF")
    for vt, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"{name:5s} {counts[vt]:8d} {100.0 * counts[vt] / total:6.1f}%")
    share = 100.0 * counts["SL"] / total
    ok = share <= SLVT_LIMIT
    print(f"{'PASSED' if ok else 'FAILED'}: SLVT {share:.1f}% of {total} cells (at most {SLVT_LIMIT:g}%)")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
