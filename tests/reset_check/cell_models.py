#!/usr/bin/env python3
# Cell models for netlist simulation

import argparse
import os
import re
import sys

KIT_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("R", "L", "SL")

BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="Write one model file for every threshold flavour of the kit's cells.")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--skip", action="append", default=[], help="cell replaced by a model of the project")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    primitives = {}
    modules = {}
    for group in KIT_FILES:
        names = [n for n in os.listdir(arguments.kit) if n.startswith(f"asap7sc7p5t_{group}_RVT_")]
        if len(names) != 1:
            sys.exit(f"cell models: expected one {group} RVT file in {arguments.kit}, found {len(names)}")
        with open(os.path.join(arguments.kit, names[0])) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            target = primitives if kind == "primitive" else modules
            target.setdefault(name, match.group(0))

    # Rename each RVT cell for the LVT and SLVT libraries, which share its function
    lines = ["`timescale 1ns/1ps", ""]
    lines += list(primitives.values())
    count = 0
    for name, body in sorted(modules.items()):
        if not name.endswith("_ASAP7_75t_R"):
            continue
        for flavour in THRESHOLDS:
            renamed = name[:-1] + flavour
            if renamed in arguments.skip:
                continue
            lines.append(body.replace(name, renamed, 1))
            count += 1
    with open(arguments.out, "w") as handle:
        handle.write("\n\n".join(lines) + "\n")
    print(f"cell models: {len(primitives)} primitives and {count} cells in {arguments.out}", flush=True)


if __name__ == "__main__":
    main()
