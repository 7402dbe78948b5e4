#!/usr/bin/env python3
import argparse
import re
import sys

TOP = "cpm_top"
MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SLICE = re.compile(r"(?:^|[./])u_slice(\d)[./]u_seq[./]u_sram[./]u_macro$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\(", re.M | re.S)
MODULE = re.compile(r"^\s*module\s+(" + IDENTIFIER + r")(.*?)^\s*endmodule", re.M | re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    modules = {}
    for match in MODULE.finditer(text):
        instances = [(plain(cell), plain(name)) for cell, name in INSTANCE.findall(match.group(2))
                     if plain(cell) not in KEYWORDS]
        modules[plain(match.group(1))] = instances
    if TOP not in modules:
        sys.exit("error: no module %s in %s" % (TOP, args.netlist))

    found = []

    def walk(module, path):
        for cell, name in modules[module]:
            if cell == MACRO:
                found.append(path + [name])
            elif cell in modules:
                walk(cell, path + [name])

    walk(TOP, [])
    slices = {}
    for path in found:
        match = SLICE.search("/".join(path))
        if not match:
            sys.exit("error: %s instance %s is no playback SRAM of a slice" % (MACRO, "/".join(path)))
        slices[int(match.group(1))] = path
    if sorted(slices) != [0, 1, 2, 3] or len(found) != 4:
        sys.exit("error: %d instances of %s found (%s), expected one in each of u_slice0 to u_slice3"
                 % (len(found), MACRO, ", ".join("/".join(path) for path in found)))

    lines = []
    for index in range(4):
        # the pin is part of the macro, since a define loses the space that ends an escaped name
        lines.append("`define PLAYBACK_MACRO%d(pin) dut.%s.pin" % (index, ".".join(escaped(name) for name in slices[index])))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for index in range(4):
        print("channel %d playback SRAM %s" % (index, "/".join(slices[index])))


if __name__ == "__main__":
    main()
