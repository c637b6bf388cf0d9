#!/usr/bin/env python3

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LIBRARY_MODULE = re.compile(r"^\s*module\s+(\S+?)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="models written from the kit's Liberty")
    parser.add_argument("--own", nargs="*", default=[], help="modules defined elsewhere: macros, levels")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    known = set(LIBRARY_MODULE.findall(open(arguments.cells).read())) | set(arguments.own)
    used = set()
    for path in arguments.netlists:
        text = open(path).read()
        defined = set(re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M))
        known |= defined
        used |= {cell for cell, _ in CELL.findall(text) if cell not in ("module", "assign")}

    # the RTL's clock gate wrapper names this cell, so it is always modelled
    used.add("ICGx1_ASAP7_75t_R")
    # clock gates and physical cells have no function in Liberty; any other cell without a model stops the run
    lines = []
    for cell in sorted(used - known):
        if cell.startswith("ICG"):
            lines.append(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                         f"  scan_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
        elif PHYSICAL.match(cell):
            lines.append(f"module {cell} ();\nendmodule\n")
        else:
            print(f"cell_models: no model of the cell {cell}")
            return 2
    with open(arguments.output, "w") as stream:
        stream.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
