#!/usr/bin/env python3
# ====================================================================
# sram_power.py
# SRAM power of the drop run against its assumption
# ====================================================================
"""The static drop limit assumes 2 mW for each SRAM reading every clock.
The drop run takes its currents from the power run, plus any power that
the configuration adds to each macro ([power] macro_mw), which sign-off
counts in its drop analysis but does not write into the instance table.
Every SRAM instance must carry at least the assumed power in all."""

import argparse
import csv
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("table", help="power/instances.tsv of a sign-off run")
parser.add_argument("--config", help="sign-off configuration whose [power] macro_mw is added")
parser.add_argument("--macro", default="fakeram_256x64")
parser.add_argument("--count", type=int, default=8)
parser.add_argument("--min-mw", type=float, default=2.0)
args = parser.parse_args()

# Power that the configuration adds to each instance
added_mw = 0.0
if args.config:
    with open(args.config, "rb") as config_file:
        config = tomllib.load(config_file)
    added = config.get("power", {}).get("macro_mw", {})
    if args.macro not in added:
        print(f"FAIL  {args.config} adds no power to {args.macro} ([power] macro_mw)")
        sys.exit(1)
    added_mw = float(added[args.macro])

# SRAM rows
rows = []
with open(args.table, newline="") as table:
    for row in csv.DictReader(table, delimiter="\t"):
        if row["cell"] == args.macro:
            rows.append((row["instance"], 1000.0 * float(row["total_w"])))

print(f"      {'instance':28s} {'table':>8s} {'added':>8s} {'total':>8s}")
failures = 0
for instance, milliwatts in rows:
    total = milliwatts + added_mw
    verdict = "PASS" if total >= args.min_mw else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict}  {instance:28s} {milliwatts:5.3f} mW {added_mw:5.3f} mW {total:5.3f} mW")

if len(rows) != args.count:
    print(f"FAIL  {len(rows)} instances of {args.macro}, expected {args.count}")
    failures += 1

if failures:
    print(f"FAILED: SRAM power, {failures} failures")
    sys.exit(1)
print(f"PASSED: every SRAM carries at least {args.min_mw} mW in the drop run"
      + (f", {added_mw} mW of it added by {args.config}" if args.config else ""))
