#!/usr/bin/env python3
# ====================================================================
# enable_from_qn.py
# Bad input for the ECO's equivalence check
# ====================================================================
"""Writes a copy of a netlist in which one SRAM clock gate takes its
enable from the QN net of its bank's address_enable register, the wiring
that an ECO taking register signals from their outputs would give."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("-o", "--output", required=True)
parser.add_argument("--bank", type=int, default=0)
args = parser.parse_args()

text = open(args.netlist).read()
register = re.search(r"\\channel\[%d\]\.u_bank\.address_enable\S*\s*\((.*?)\);" % args.bank, text, re.S)
if not register:
    sys.exit(f"enable_from_qn: no address_enable register of bank {args.bank}")
inverted = re.search(r"\.QN\(([^)]*)\)", register.group(1))
if not inverted:
    sys.exit("enable_from_qn: the register has no QN connection")

gate = re.compile(r"(\\channel\[%d\]\.u_sram\.clock_gate\.gate\s*\(.*?\.ENA\()([^)]*)(\))" % args.bank, re.S)
changed, count = gate.subn(lambda match: match.group(1) + inverted.group(1) + match.group(3), text)
if count != 1:
    sys.exit(f"enable_from_qn: {count} gates of bank {args.bank} found, expected 1")
open(args.output, "w").write(changed)
print(f"enable_from_qn: bank {args.bank} gate enabled from {inverted.group(1).strip()}")
