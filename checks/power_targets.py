#!/usr/bin/env python3
# ====================================================================
# power_targets.py
# Block, SRAM and clock tree power targets at TT
# ====================================================================

import argparse
import json
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def read_report(path):
    report = json.load(open(path))
    missing = [group for group in GROUPS if group not in report or "total" not in report[group]]
    if missing:
        print(f"FAIL  power targets: {path} has no {', '.join(missing)} group")
        sys.exit(1)
    return report


def leakage_uw(liberty, cell):
    text = open(liberty).read()
    unit = re.search(r'leakage_power_unit\s*:\s*"1uW"', text)
    found = re.search(r"cell\s*\(\s*%s\s*\).*?cell_leakage_power\s*:\s*([0-9.]+)" % re.escape(cell), text, re.S)
    if not unit or not found:
        print(f"FAIL  power targets: no leakage in uW for {cell} in {liberty}")
        sys.exit(1)
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser(description="Idle, full-load and SRAM idle power of the block")
    parser.add_argument("--load", required=True, help="power report of the full-load window, JSON")
    parser.add_argument("--idle", required=True, help="power report of the idle window, JSON")
    parser.add_argument("--sram-lib", required=True, help="the SRAM's Liberty, for its leakage")
    parser.add_argument("--sram-cell", default="fakeram_256x64")
    parser.add_argument("--srams", type=int, default=8)
    parser.add_argument("--idle-max-mw", type=float, default=2.0)
    parser.add_argument("--load-max-mw", type=float, default=39.0)
    parser.add_argument("--sram-idle-pct", type=float, default=5.0)
    parser.add_argument("--clock-max-mw", type=float, help="clock tree at full load")
    parser.add_argument("--standard-max-mw", type=float, help="standard cells at full load")
    parser.add_argument("--release", default="1.2", help="release whose targets these are")
    args = parser.parse_args()

    load = read_report(args.load)
    idle = read_report(args.idle)
    leakage_mw = args.srams * leakage_uw(args.sram_lib, args.sram_cell) / 1000.0
    sram_idle_max = leakage_mw * (1.0 + args.sram_idle_pct / 100.0)

    figures = (
        ("idle power of the block", 1e3 * idle["Total"]["total"], args.idle_max_mw, "at most"),
        ("full-load power of the block", 1e3 * load["Total"]["total"], args.load_max_mw, "at most"),
        ("SRAM idle power", 1e3 * idle["Macro"]["total"], sram_idle_max,
         f"within {args.sram_idle_pct:g}% of {args.srams} x leakage, {leakage_mw:.3f} mW, so at most"),
    )
    if args.clock_max_mw is not None:
        figures += (("clock tree at full load", 1e3 * load["Clock"]["total"], args.clock_max_mw, "at most"),)
    if args.standard_max_mw is not None:
        standard = sum(load[group]["total"] for group in ("Sequential", "Combinational", "Clock"))
        figures += (("standard cells at full load", 1e3 * standard, args.standard_max_mw, "at most"),)
    failures = 0
    for name, value, limit, rule in figures:
        verdict = "PASS" if value <= limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  {name} {value:.3f} mW ({rule} {limit:.3f} mW)")
    if failures:
        print(f"FAILED: power targets, {failures} of {len(figures)} missed")
        sys.exit(1)
    print(f"PASSED: release {args.release} power targets at TT")


if __name__ == "__main__":
    main()
