#!/usr/bin/env python3
# ====================================================================
# sram_power.py
# SRAM power of the drop run against its assumption
# ====================================================================
"""The static drop limit assumes 2 mW for each SRAM reading every clock.
The drop run takes its currents from the power run, so every SRAM
instance in that run's instance table must carry at least that much."""

import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("table", help="power/instances.tsv of a sign-off run")
parser.add_argument("--macro", default="fakeram_256x64")
parser.add_argument("--count", type=int, default=8)
parser.add_argument("--min-mw", type=float, default=2.0)
args = parser.parse_args()

# SRAM rows
rows = []
with open(args.table, newline="") as table:
    for row in csv.DictReader(table, delimiter="\t"):
        if row["cell"] == args.macro:
            rows.append((row["instance"], 1000.0 * float(row["total_w"])))

failures = 0
for instance, milliwatts in rows:
    verdict = "PASS" if milliwatts >= args.min_mw else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict}  {instance:28s} {milliwatts:6.3f} mW")

if len(rows) != args.count:
    print(f"FAIL  {len(rows)} instances of {args.macro}, expected {args.count}")
    failures += 1

if failures:
    print(f"FAILED: SRAM power, {failures} failures")
    sys.exit(1)
print(f"PASSED: every SRAM carries at least {args.min_mw} mW in the drop run")
