#!/usr/bin/env python3
# ====================================================================
# scan_shift.py
# Scan chain structure and shift simulation of a netlist
# ====================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

from netlist import driver_map, read_liberty, read_netlist, trace_back

CHAINS = 16


def read_chains(path):
    chains = {}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 4:
            sys.exit(f"scan_shift: {path}: short line for chain {fields[0]}")
        chains[int(fields[0])] = (fields[1], fields[2:-1], fields[-1])
    return chains


# ====================================================================
# Structure
# ====================================================================

def check_structure(top, cells, chains):
    """Follow every link of every chain back from its scan input."""
    drivers, _ = driver_map(top, cells)
    instances = {i.name: i for i in top.instances}
    problems = []
    expected = {}

    def scan_pins(name):
        instance = instances.get(name)
        if instance is None:
            return None, None, None
        cell = cells.get(instance.cell)
        if cell is None or cell.kind != "flop" or "SI" not in instance.pins:
            return instance, None, None
        return instance, cell, instance.pins["SI"][0]

    for index, (scan_in, flops, scan_out) in sorted(chains.items()):
        inversions = 0
        previous = scan_in
        for name in flops:
            instance, cell, si_net = scan_pins(name)
            if cell is None:
                problems.append(f"chain {index}: {name} is not a scan flop of the netlist")
                break
            driver, net, inverted = trace_back(si_net, drivers, lambda i, c, p: c.kind == "flop")
            source = driver[0].name if driver else net
            if source != previous:
                problems.append(f"chain {index}: {name} shifts from {source}, not from {previous}")
                break
            inversions += inverted
            if driver and driver[2] == "QN":
                inversions += 1
            previous = name
        else:
            driver, net, inverted = trace_back(scan_out, drivers, lambda i, c, p: c.kind == "flop")
            source = driver[0].name if driver else net
            if source != previous:
                problems.append(f"chain {index}: {scan_out} is driven from {source}, not from {previous}")
            else:
                inversions += inverted
                if driver and driver[2] == "QN":
                    inversions += 1
                expected[index] = (len(flops), inversions % 2)
    return expected, problems


# ====================================================================
# Main
# ====================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan chain structure and shift simulation of a netlist")
    parser.add_argument("--netlist", required=True, help="stitched gate netlist")
    parser.add_argument("--chains", required=True, help="chain order written by the stitching step")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the flops and buffers")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM simulation models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--out", required=True, help="folder for the expectations and the log")
    parser.add_argument("--top", default="shire_tf")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    chains = read_chains(args.chains)
    top = read_netlist(args.netlist, args.top)
    cells = read_liberty(args.lib)

    # Every flop on exactly one chain
    flops = {i.name for i in top.instances if i.cell in cells and cells[i.cell].kind == "flop"}
    listed = [name for _, names, _ in chains.values() for name in names]
    problems = []
    if len(chains) != CHAINS:
        problems.append(f"{len(chains)} chains listed, {CHAINS} expected")
    if len(listed) != len(set(listed)):
        problems.append(f"{len(listed) - len(set(listed))} flops listed twice")
    unlisted = flops - set(listed)
    if unlisted:
        problems.append(f"{len(unlisted)} flops on no chain, such as {sorted(unlisted)[0]}")

    expected, structure = check_structure(top, cells, chains)
    problems += structure
    for problem in problems:
        print(f"structure: {problem}")
    lengths = [len(names) for _, names, _ in chains.values()]
    print(f"structure: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(listed)} of {len(flops)} flops")

    # Shift simulation, with the chain file's lengths where the structure is broken
    expectations = os.path.join(args.out, "chains.txt")
    with open(expectations, "w") as handle:
        for index, (_, names, _) in sorted(chains.items()):
            length, inverted = expected.get(index, (len(names), len(names) % 2))
            handle.write(f"{index} {length} {inverted}\n")

    command = shlex.split(args.simulator) + ["--top", "scan_shift_tb", "--timescale", "1ns/1ps"] \
        + args.models + [args.netlist, args.testbench, f"+chains={expectations}"]
    log = os.path.join(args.out, "shift.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    for line in text.splitlines():
        if re.match(r"^(pass|FAIL)  chain ", line):
            print(f"simulation: {line}")
    passed = status == 0 and re.search(r"^SCAN PASS$", text, re.M) is not None
    if not passed and not re.search(r"^(pass|FAIL)  chain ", text, re.M):
        print(f"simulation: no result, see {log}")

    print()
    failed_chains = len(re.findall(r"^FAIL  chain ", text, re.M))
    if problems or not passed:
        reasons = []
        if problems:
            reasons.append(f"{len(problems)} structural faults")
        if failed_chains:
            reasons.append(f"{failed_chains} chains fail to shift")
        elif not passed:
            reasons.append("the shift simulation did not finish")
        print(f"FAIL  scan shift: {', '.join(reasons)}")
        sys.exit(1)
    print(f"PASS  scan shift: {len(chains)} chains, {len(listed)} flops, every pattern at scan_out "
          f"after exactly its chain length")


if __name__ == "__main__":
    main()
