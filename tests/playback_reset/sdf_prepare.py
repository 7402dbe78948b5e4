#!/usr/bin/env python3
import re
import sys

# Icarus reads an IOPATH only to a whole port, and reads no timing check. Paths to the bits of
# a bus are merged into one path to the bus with the largest delays of its bits, and the
# TIMINGCHECK groups go, since the testbench checks the SRAM pins itself.
IOPATH = re.compile(r"^(\s*)\(IOPATH\s+(\([^()]*\)|\S+)\s+(\S+)\s+(.*)\)\s*$")
BIT = re.compile(r"^(.*?)(?:\\?\[\d+\\?\])$")
TRIPLE = re.compile(r"\(([^()]*)\)")


def drop_timing_checks(text):
    pieces = []
    position = 0
    dropped = 0
    for match in re.finditer(r"\(TIMINGCHECK\b", text):
        if match.start() < position:
            continue
        depth = 0
        index = match.start()
        while index < len(text):
            if text[index] == "\\":
                index += 2
                continue
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if depth != 0:
            sys.exit("error: unbalanced TIMINGCHECK")
        pieces.append(text[position:match.start()])
        position = index + 1
        dropped += 1
    pieces.append(text[position:])
    return "".join(pieces), dropped


def larger(first, second):
    values = []
    for a, b in zip(first, second):
        a_parts = a.split(":")
        b_parts = b.split(":")
        merged = []
        for x, y in zip(a_parts, b_parts):
            if x.strip() == "":
                merged.append(y)
            elif y.strip() == "":
                merged.append(x)
            else:
                merged.append(x if float(x) >= float(y) else y)
        values.append(":".join(merged))
    return values


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sdf_prepare.py SDF OUT")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    text, dropped = drop_timing_checks(text)
    # an escaped '.' in a name is a hierarchy separator to Icarus: dot_names.py gives the
    # netlist's copy '_' in its place, and so does this
    renamed = text.count("\\.")
    text = text.replace("\\.", "_")

    lines = text.splitlines()
    output = []
    merged = {}
    order = []
    merged_lines = 0
    cell_start = -1
    for line in lines:
        match = IOPATH.match(line)
        if match:
            indent, source, sink, rest = match.groups()
            bit = BIT.match(sink)
            source_bit = BIT.match(source) if not source.startswith("(") else None
            if bit or source_bit:
                sink_bus = bit.group(1) if bit else sink
                source_bus = source_bit.group(1) if source_bit else source
                values = TRIPLE.findall(rest)
                key = (cell_start, source_bus, sink_bus)
                if key in merged:
                    if len(merged[key]) != len(values):
                        sys.exit("error: paths to the bits of %s differ in form" % sink_bus)
                    merged[key] = larger(merged[key], values)
                    merged_lines += 1
                    continue
                merged[key] = values
                output.append((indent, source_bus, sink_bus, key))
                merged_lines += 1
                continue
        if re.match(r"^\s*\(CELL\b", line):
            cell_start = len(output)
        output.append(line)

    result = []
    for item in output:
        if isinstance(item, tuple):
            indent, source, sink, key = item
            values = merged[key]
            result.append("%s(IOPATH %s %s %s)" % (indent, source, sink, " ".join("(%s)" % value for value in values)))
        else:
            result.append(item)
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(result) + "\n")
    print("SDF for Icarus: %d timing check groups dropped, %d bit paths merged into bus paths, %d escaped '.' renamed"
          % (dropped, merged_lines, renamed))


if __name__ == "__main__":
    main()
