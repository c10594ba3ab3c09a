#!/usr/bin/env python3
# ====================================================================
# hierarchy.py
# Instance paths of the RTL modules, read by Yosys
# ====================================================================

import argparse
import json
import os
import subprocess
import sys
import tempfile

TOP = "shire_tf"


def sources(file_list):
    names, includes = [], []
    for line in open(file_list):
        line = line.split("//")[0].split("#")[0].strip()
        if not line:
            continue
        if line.startswith("+incdir+"):
            includes.append(line[len("+incdir+"):])
        elif line.startswith("-I"):
            includes.append(line[2:].strip())
        else:
            names.append(line)
    return names, includes


def walk(modules, module, path, rows):
    for name, cell in modules[module]["cells"].items():
        kind = cell["type"]
        if kind.startswith("$") or kind not in modules or "blackbox" in modules[kind]["attributes"]:
            continue
        child = f"{path}.{name}" if path else name
        rows.append((child, kind.split("$")[0]))
        walk(modules, kind, child, rows)


def main():
    parser = argparse.ArgumentParser(description="Instance paths of the RTL modules")
    parser.add_argument("--files", required=True, help="RTL file list")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of cells that the RTL instantiates")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    names, includes = sources(args.files)
    with tempfile.TemporaryDirectory(dir="/tmp") as scratch:
        design = os.path.join(scratch, "design.json")
        script = "".join(f"read_liberty -lib {lib}; " for lib in args.lib)
        script += "read_slang --keep-hierarchy --top {} {} {}; ".format(
            TOP, " ".join(f"-I {folder}" for folder in includes), " ".join(names))
        script += f"hierarchy -top {TOP}; write_json {design}"
        environment = dict(os.environ, TMPDIR="/tmp")
        result = subprocess.run(["yosys", "-p", script], env=environment,
                                capture_output=True, text=True)
        if result.returncode != 0:
            errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
            sys.exit("hierarchy: Yosys could not elaborate the RTL\n" + "\n".join(errors[-20:]))
        modules = json.load(open(design))["modules"]

    top = [name for name in modules if name.split("$")[0] == TOP]
    if len(top) != 1:
        sys.exit(f"hierarchy: no single top module {TOP}")
    rows = []
    walk(modules, top[0], "", rows)
    with open(args.output, "w") as out:
        for path, module in rows:
            out.write(f"{path}\t{module}\n")
    print(f"hierarchy: {len(rows)} instances")


if __name__ == "__main__":
    main()
