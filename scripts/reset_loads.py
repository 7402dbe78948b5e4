#!/usr/bin/env python3
"""Registers whose reset pin is on a given net of a flattened Yosys JSON netlist."""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: reset_loads.py FLAT.json NET")
    path, net = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        top = json.load(handle)["modules"]["cpm_top"]
    if net not in top["netnames"]:
        sys.exit(f"error: no net {net} in {path}")
    bits = top["netnames"][net]["bits"]
    names = sorted(name.replace(".", "/") for name, cell in top["cells"].items()
                   if cell["connections"].get("RESET_B") == bits)
    if not names:
        sys.exit(f"error: no register has its reset on {net}")
    for name in names:
        print(name)


if __name__ == "__main__":
    main()
