#!/usr/bin/env python3
"""Copy a netlist with the '.' in its escaped names replaced by '_'.

A flattened netlist spells a generate block's cells as escaped names such as
\\u_out/u_scan_clamp/g_bit[0].u_and, which the SDF writes as ...g_bit\\[0\\]\\.u_and. Icarus
reads that '\\.' as a hierarchy separator and cannot annotate the cell, so the netlist and
the SDF (sdf_prepare.py) both take '_' in its place. The copy stops with an error if a new
name is already taken.
"""
import re
import sys

ESCAPED = re.compile(r"\\\S+")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: dot_names.py NETLIST OUT")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    names = set(ESCAPED.findall(text))
    renamed = {name: name.replace(".", "_") for name in names if "." in name}
    taken = sorted(new for new in renamed.values() if new in names)
    if taken:
        sys.exit("error: %s: renamed names already taken: %s" % (sys.argv[1], " ".join(taken[:5])))
    if len(set(renamed.values())) != len(renamed):
        sys.exit("error: %s: two names become one" % sys.argv[1])
    text = ESCAPED.sub(lambda match: renamed.get(match.group(0), match.group(0)), text)
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print("netlist for Icarus: %d escaped names with '.' renamed" % len(renamed))


if __name__ == "__main__":
    main()
