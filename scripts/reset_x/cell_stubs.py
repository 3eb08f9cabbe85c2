#!/usr/bin/env python3
"""Empty modules for the pinless physical cells of a netlist (taps, fillers)."""
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "endmodule"}
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            for line in source:
                match = MODULE.match(line)
                if match:
                    names.add(match.group(1))
    return names


def main(argv):
    if "--" not in argv or argv.index("--") < 2:
        sys.exit("usage: cell_stubs.py OUT.v MODEL.v... -- NETLIST.v...")
    split = argv.index("--")
    out_path = argv[1]
    models = argv[2:split]
    netlists = argv[split + 1:]
    if not netlists:
        sys.exit("cell_stubs: no netlist given")

    known = defined_modules(models + netlists)
    pinless = {}
    with_pins = {}
    for path in netlists:
        with open(path) as source:
            for line in source:
                match = INSTANCE.match(line)
                if not match or match.group(1) in KEYWORDS or match.group(1) in known:
                    continue
                cell = match.group(1)
                if match.group(3).lstrip().startswith(")"):
                    pinless[cell] = pinless.get(cell, 0) + 1
                else:
                    with_pins[cell] = with_pins.get(cell, 0) + 1

    if with_pins:
        for cell, count in sorted(with_pins.items()):
            print(f"cell_stubs: no model for {cell} ({count} instances with pins)")
        sys.exit(1)

    with open(out_path, "w") as out:
        for cell in sorted(pinless):
            out.write(f"module {cell};\nendmodule\n")
            print(f"cell_stubs: empty module for {cell} ({pinless[cell]} instances)")


if __name__ == "__main__":
    main(sys.argv)
