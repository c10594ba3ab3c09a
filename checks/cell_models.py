#!/usr/bin/env python3
# ====================================================================
# cell_models.py
# Cell models for gate-level simulation of every Vt
# ====================================================================

import argparse
import glob
import os
import re
import sys

VTS = ("R", "L", "SL")

# The kit's sequential models rest on primitives that it does not ship,
# so flops and latches are written here from their Liberty function.
# Every copy drops the kit's timescale, which would otherwise carry over
# to the testbench files read after it.
SEQUENTIAL = {
    "SDFH":   ("(QN, D, SE, SI, CLK)", "output reg QN;\n    input D, SE, SI, CLK;",
               "always @(posedge CLK)\n        QN <= ~(SE ? SI : D);"),
    "SDFL":   ("(QN, D, SE, SI, CLK)", "output reg QN;\n    input D, SE, SI, CLK;",
               "always @(negedge CLK)\n        QN <= ~(SE ? SI : D);"),
    "DFFHQN": ("(QN, D, CLK)", "output reg QN;\n    input D, CLK;",
               "always @(posedge CLK)\n        QN <= ~D;"),
    "DFFHQ":  ("(Q, D, CLK)", "output reg Q;\n    input D, CLK;",
               "always @(posedge CLK)\n        Q <= D;"),
    "DFFLQN": ("(QN, D, CLK)", "output reg QN;\n    input D, CLK;",
               "always @(negedge CLK)\n        QN <= ~D;"),
    "DFFLQ":  ("(Q, D, CLK)", "output reg Q;\n    input D, CLK;",
               "always @(negedge CLK)\n        Q <= D;"),
    "DHL":    ("(Q, D, CLK)", "output reg Q;\n    input D, CLK;",
               "always @(*)\n        if (CLK)\n            Q = D;"),
    "DLL":    ("(Q, D, CLK)", "output reg Q;\n    input D, CLK;",
               "always @(*)\n        if (!CLK)\n            Q = D;"),
}

BANNER = """// ====================================================================
// {name}
// Cell models written by checks/cell_models.py, not to be edited
// ====================================================================
"""


def rename(text, vt):
    return text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}")


def main():
    parser = argparse.ArgumentParser(description="Cell models for gate-level simulation of every Vt")
    parser.add_argument("--stdcell", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--gate-model", required=True, help="the project's clock gate model")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.stdcell, "asap7sc7p5t_*_RVT_*.v")))
    logic = [path for path in sources if "_SEQ_" not in path]
    sequential = [path for path in sources if "_SEQ_" in path]
    if not logic or len(sequential) != 1:
        sys.exit(f"cell_models: no kit models in {args.stdcell}")

    gate = re.search(r"^module\s+(ICG\w+)\s*\(.*?^endmodule", open(args.gate_model).read(), re.M | re.S)
    if not gate:
        sys.exit(f"cell_models: no clock gate in {args.gate_model}")

    sequential_names = re.findall(r"^module\s+(\w+_ASAP7_75t_R)\b", open(sequential[0]).read(), re.M)

    output = [BANNER.format(name=os.path.basename(args.output))]
    output.append("/* verilator lint_off DECLFILENAME */\n/* verilator lint_off LATCH */\n"
                  "/* verilator lint_off MULTIDRIVEN */\n")

    # Logic cells, as the kit writes them
    for path in logic:
        text = open(path).read()
        body = text[text.index("`timescale"):] if "`timescale" in text else text
        body = re.sub(r"^`timescale.*$", "", body, flags=re.M)
        for vt in VTS:
            output.append(rename(body, vt))
            output.append("\n")

    # Flops, latches and clock gates
    written = 0
    for name in sequential_names:
        family = re.match(r"([A-Z]+)x", name).group(1)
        for vt in VTS:
            cell = rename(name, vt)
            if family == "ICG":
                text = gate.group(0)
                output.append(re.sub(r"^module\s+\w+", f"module {cell}", text) + "\n\n")
                written += 1
            elif family in SEQUENTIAL:
                ports, declarations, behaviour = SEQUENTIAL[family]
                output.append(f"module {cell} {ports};\n    {declarations}\n\n    {behaviour}\n\nendmodule\n\n")
                written += 1

    # Physical cells
    for master in ("TAPCELL_ASAP7_75t", "FILLERxp5_ASAP7_75t", "FILLER_ASAP7_75t", "DECAPx1_ASAP7_75t",
                   "DECAPx2_ASAP7_75t", "DECAPx4_ASAP7_75t", "DECAPx6_ASAP7_75t", "DECAPx10_ASAP7_75t"):
        for vt in VTS:
            output.append(f"module {master}_{vt};\nendmodule\n\n")

    output.append("/* verilator lint_on MULTIDRIVEN */\n/* verilator lint_on LATCH */\n"
                  "/* verilator lint_on DECLFILENAME */\n")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("".join(output))
    print(f"cell_models: {len(logic)} kit files in {len(VTS)} Vts and {written} sequential cells "
          f"in {args.output}")


if __name__ == "__main__":
    main()
