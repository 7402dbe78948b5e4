#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

MAX_LOADS = 8
BUFFER = "sg13g2_buf_4"
CLOCK_PORT = "clk"
GATE_CELL = "sg13g2_slgcp_1"
PARTITION = "cpm_channel"

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", re.S)
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*?);", re.M)


def split_elements(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [element.strip() for element in expression[1:-1].split(",")]
    return [expression]


def spelled(element):
    return element + " " if element.startswith("\\") else element


# instances take the "/" of a placed netlist between the levels of their names, since the SDF
# reader of Icarus cannot take an escaped "." in a name
def flat_name(name):
    return spelled(name.replace(".", "/")) if name.startswith("\\") else name


def is_net(element):
    return element != "" and not re.match(r"^\d", element)


def key(element):
    return re.sub(r"\s+", " ", element.strip())


# pin directions of cells, macros and the partition, from their Verilog
def directions(paths):
    table = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            body = re.sub(r"\[[^\]]*\]", " ", body)
            pins = {}
            current = None
            for token in re.findall(r"\w+|;", body):
                if token == ";":
                    current = None
                elif token in ("input", "output", "inout"):
                    current = token
                elif current and token not in ("wire", "reg", "signed", "logic"):
                    pins[token] = current
            table[name] = pins
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("cells")
    parser.add_argument("partition")
    parser.add_argument("macros")
    parser.add_argument("output")
    args = parser.parse_args()

    pins = directions([args.cells, args.partition] + sorted(glob.glob(os.path.join(args.macros, "RM_IHPSG13_1P_*.v"))))
    with open(args.netlist) as handle:
        text = handle.read()
    modules = re.findall(r"^module\s", text, re.M)
    if len(modules) != 1:
        sys.exit("error: %d modules in %s, expected one flat module" % (len(modules), args.netlist))
    header_end = text.index(";", text.index("module")) + 1
    end = text.rindex("endmodule")

    # ports
    inputs = set()
    outputs = set()
    for direction, high, low, names in PORT_DECLARATION.findall(text[header_end:end]):
        for name in names.split(","):
            name = name.strip()
            bits = [name] if high == "" else ["%s[%d]" % (name, bit) for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            (inputs if direction == "input" else outputs).update(bits)

    # instances, loads and drivers
    instances = []
    loads = {}
    drivers = {}
    for match in INSTANCE.finditer(text, header_end, end):
        cell, name, body = match.groups()
        if cell in ("module", "assign", "wire", "input", "output"):
            continue
        if cell not in pins:
            sys.exit("error: no pin directions for %s (%s)" % (cell, name))
        connections = []
        for pin, expression in CONNECTION.findall(body):
            direction = pins[cell].get(pin)
            if direction is None:
                sys.exit("error: %s has no pin %s" % (cell, pin))
            elements = split_elements(expression)
            connections.append([pin, elements, expression.strip().startswith("{")])
            for index, element in enumerate(elements):
                if not is_net(element):
                    continue
                if direction == "input":
                    loads.setdefault(key(element), []).append((len(instances), len(connections) - 1, index))
                else:
                    drivers[key(element)] = (cell, name, pin)
        instances.append([cell, name, connections, match.start(), match.end()])

    for port in inputs:
        drivers[key(port)] = ("port", port, "")

    new_wires = []
    new_cells = []
    counter = [0]

    def fresh():
        counter[0] += 1
        return "fanout_tree_%d" % counter[0]

    def add_buffer(source):
        net = fresh()
        new_wires.append(net)
        new_cells.append("  %s %s_buffer (\n    .A(%s),\n    .X(%s)\n  );\n" % (BUFFER, net, spelled(source), net))
        return net

    def reconnect(load, net):
        instance, connection, index = load
        instances[instance][2][connection][1][index] = net

    # a tree of the given depth, every load at the bottom
    def build(source, members, depth):
        if depth == 0:
            for load in members:
                reconnect(load, source)
            return
        groups = math.ceil(len(members) / MAX_LOADS ** depth)
        size = math.ceil(len(members) / groups)
        for first in range(0, len(members), size):
            build(add_buffer(source), members[first:first + size], depth - 1)

    def depth_for(count):
        depth = 0
        while MAX_LOADS ** (depth + 1) < count:
            depth += 1
        return depth

    # clock: the gates hang from the root, and every tree is padded to one depth in buffer stages
    # counted from clk, so that the gated registers see the same insertion delay; the partitions'
    # clocks are one stage later, since their registers take their inputs with no delay
    clock_loads = loads.get(CLOCK_PORT, [])
    gates = [load for load in clock_loads if instances[load[0]][0] == GATE_CELL]
    direct = [load for load in clock_loads if instances[load[0]][0] != GATE_CELL]
    gated = []
    for gate in gates:
        cell, name, connections = instances[gate[0]][:3]
        output = [elements[0] for pin, elements, _ in connections if pins[cell][pin] == "output"]
        net = key(output[0])
        members = loads.get(net, [])
        partition = any(instances[load[0]][0] == PARTITION for load in members)
        gated.append((net, members, partition))
    target = max([depth_for(len(direct))] + [1 + depth_for(len(members)) for _, members, partition in gated if not partition])
    build(CLOCK_PORT, direct, target)
    print("clock %s: %d loads, %d buffer stages" % (CLOCK_PORT, len(direct), target))
    for net, members, partition in gated:
        depth = target if partition else target - 1
        build(net, members, depth)
        print("clock %s: %d loads, gate and %d buffer stages" % (net, len(members), depth))
    done = {CLOCK_PORT} | {net for net, _, _ in gated}

    # other nets
    for net, members in sorted(loads.items()):
        if net in done or len(members) <= MAX_LOADS:
            continue
        if net not in drivers:
            print("warning: net %s has %d loads and no driver" % (net, len(members)))
            continue
        depth = depth_for(len(members))
        build(net, members, depth)
        print("net %s: %d loads, %d buffer stages" % (net, len(members), depth))

    # write
    pieces = [text[:header_end], "\n"]
    pieces.extend("  wire %s;\n" % net for net in new_wires)
    position = header_end
    for cell, name, connections, start, stop in instances:
        pieces.append(text[position:start])
        lines = []
        for pin, elements, concatenated in connections:
            joined = "{ " + ", ".join(spelled(element) for element in elements) + " }" if concatenated else spelled(elements[0])
            lines.append("    .%s(%s)" % (pin, joined))
        pieces.append("\n  %s %s (\n%s\n  );" % (cell, flat_name(name), ",\n".join(lines)))
        position = stop
    pieces.append(text[position:end])
    pieces.extend(new_cells)
    pieces.append(text[end:])
    with open(args.output, "w") as handle:
        handle.write("".join(pieces))
    print("%d buffers added" % len(new_cells))


if __name__ == "__main__":
    main()
