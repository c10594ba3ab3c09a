#!/usr/bin/env python3
# ====================================================================
# remove_ports.py
# Netlist copy without the named top-level output ports
# ====================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Netlist copy without the named output ports")
    parser.add_argument("port", help="output port of the top module")
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    port = re.escape(args.port)

    # Port list of the module header, then its declaration becomes a wire
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header or not re.search(rf"(^|[\s,]){port}([\s,]|$)", header.group(1)):
        sys.exit(f"remove_ports: {args.port} is not in the header of {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",") if name.strip() != args.port]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?){port}\s*;", r"\1wire\2" + args.port + ";",
                          text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"remove_ports: no output declaration of {args.port}")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
