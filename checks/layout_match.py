#!/usr/bin/env python3
# ====================================================================
# layout_match.py
# Same instances in a gate netlist and a DEF
# ====================================================================

import argparse
import re
import sys

from netlist import read_netlist

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description="Same instances in a gate netlist and a DEF")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="shire_tf")
    args = parser.parse_args()

    netlist = {i.name: i.cell for i in read_netlist(args.netlist, args.top).instances
               if not i.cell.startswith(PHYSICAL)}
    text = open(args.def_file).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"layout_match: no components in {args.def_file}")
    layout = {name.replace("\\", ""): master
              for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M)
              if not master.startswith(PHYSICAL)}

    only_netlist = sorted(set(netlist) - set(layout))
    only_layout = sorted(set(layout) - set(netlist))
    swapped = sorted(name for name in set(netlist) & set(layout) if netlist[name] != layout[name])
    for what, names in (("only in the netlist", only_netlist), ("only in the layout", only_layout),
                        ("of another cell in the layout", swapped)):
        if names:
            print(f"layout_match: {len(names)} instances {what}, such as {names[0]}")
    if only_netlist or only_layout or swapped:
        sys.exit(1)
    print(f"layout_match: {len(netlist)} instances agree")


if __name__ == "__main__":
    main()
