#!/usr/bin/env python3
# ====================================================================
# gated_flops.py
# Share of flops clocked through a clock gate
# ====================================================================

import argparse
import collections
import sys

from netlist import driver_map, read_liberty, read_netlist, trace_back

LIMIT = 90.0                    # percent of flops behind a gate
LISTED = 8                      # ungated flops named for each module


def module_of(name, hierarchy):
    parts = name.split(".")
    for length in range(len(parts) - 1, 0, -1):
        path = ".".join(parts[:length])
        if path in hierarchy:
            return hierarchy[path], path
    return hierarchy.get("", "top"), ""


def main():
    parser = argparse.ArgumentParser(description="Share of flops clocked through a clock gate")
    parser.add_argument("--netlist", required=True, help="flat gate netlist")
    parser.add_argument("--top", default="shire_tf")
    parser.add_argument("--lib", action="append", required=True,
                        help="Liberty that defines the flops, gates, buffers and inverters")
    parser.add_argument("--hierarchy", help="instance path and module, one a line")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    top = read_netlist(args.netlist, args.top)
    hierarchy = {"": args.top}
    if args.hierarchy:
        for line in open(args.hierarchy):
            fields = line.split()
            if len(fields) == 2:
                hierarchy[fields[0]] = fields[1]

    drivers, others = driver_map(top, cells)

    # Walk each flop's clock back through buffers and inverters
    def clock_source(net):
        driver, net, _ = trace_back(net, drivers, lambda i, c, p: c.kind == "clock_gate")
        if driver is None:
            if top.ports.get(net.split("[")[0], ("",))[0] == "input":
                return "port", net
            if net in others:
                return f"cell {others[net].cell}", others[net].name
            return "undriven", net
        instance, cell, pin = driver
        if cell.kind == "clock_gate" and pin == (cell.gate_output or pin):
            enable = (instance.pins.get(cell.gate_enable or "") or [""])[0]
            if enable in ("", "1'b?") or (enable in others and others[enable].cell.startswith("TIE")):
                return "gate with a constant enable", instance.name
            return "gate", instance.name
        return "logic", instance.name

    flops = 0
    gated = 0
    gates = 0
    ungated = collections.defaultdict(list)
    sources = collections.Counter()
    for instance in top.instances:
        cell = cells.get(instance.cell)
        if cell is None:
            continue
        if cell.kind == "clock_gate":
            gates += 1
            continue
        if cell.kind != "flop" or not cell.clock_pins:
            continue
        flops += 1
        bits = instance.pins.get(cell.clock_pins[0], [])
        kind, where = clock_source(bits[0]) if bits else ("unconnected", "")
        if kind == "gate":
            gated += 1
        else:
            ungated[module_of(instance.name, hierarchy)].append(instance.name)
            sources[f"{kind} {where}"] += 1

    if flops == 0:
        print(f"FAIL  gated flops: no flop found in {args.netlist}")
        sys.exit(1)

    print(f"netlist        {args.netlist}")
    print(f"clock gates    {gates}")
    print(f"flops          {flops}")
    print(f"gated          {gated}")
    print(f"ungated        {flops - gated}")
    print()
    print("Ungated flops by module")
    for (module, path), names in sorted(ungated.items(), key=lambda item: -len(item[1])):
        where = path or args.top
        print(f"  {module:16s} {where:28s} {len(names):6d}")
        for name in sorted(names)[:LISTED]:
            print(f"      {name}")
        if len(names) > LISTED:
            print(f"      ... {len(names) - LISTED} more")
    print()
    print("Clock sources of the ungated flops")
    for source, count in sources.most_common():
        print(f"  {count:6d}  {source}")
    print()

    share = 100.0 * gated / flops
    ok = share >= args.limit
    print(f"{'PASS' if ok else 'FAIL'}  gated flops {share:.1f}% ({gated} of {flops}, at least {args.limit:g}%)")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
