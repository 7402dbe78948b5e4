#!/usr/bin/env python3
import argparse
import fileinput
import glob
import os
import re
import sys

TOP = "cpm_top"
PARTITION = "cpm_channel"
PARTITIONS = ["u_chan0", "u_chan1", "u_chan2", "u_chan3"]
FLOP_DELAY = "0.01"
# run-time variants of the partition netlist's cells take the testbench's rail signal (0 on,
# x off) on a port, from one net in each partition module: Icarus takes far too long over a
# hierarchical name in every cell
VARIANT = "cpm_off_"
RAIL_OFF = "VDD_MOD_OFF"
RAIL_NET = "cpm_vdd_mod_off"
RAIL_SOURCE = "cpm_power_cycle_tb.vdd_mod_off"
MACRO = "RM_IHPSG13_"

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def read_modules(paths):
    modules = {}
    current = None
    for line in fileinput.input(paths):
        stripped = line.strip()
        if stripped.startswith("module "):
            current = plain(stripped.split()[1].split("(")[0])
            modules[current] = []
        elif stripped.startswith("endmodule"):
            current = None
        elif current is not None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append((plain(match.group(1)), plain(match.group(2))))
    return modules


# sequential cells are those built on the kit's flop and latch primitives, less the clock
# gates, whose only output is GCLK
def sequential_cells(cell_text):
    cells = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", cell_text, re.M | re.S):
        name, ports, body = match.groups()
        pins = [port.strip() for port in ports.split(",")]
        if re.search(r"^\s*ihp_(dff|latch)\w*\s*\(", body, re.M) and "Q" in pins:
            cells[name] = "dff" if re.search(r"^\s*ihp_dff", body, re.M) else "latch"
    return cells


# Icarus can clock a flop behind a clock gate after its data has already changed in the
# same time step, so flop outputs get a delay of 10 ps
def delay_flop_outputs(cell_text, cells):
    def patch(match):
        if cells.get(match.group(1)) != "dff":
            return match.group(0)
        return re.sub(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #(" + FLOP_DELAY + r") (\2, ", match.group(0), flags=re.M)

    return re.sub(r"^module\s+(\w+)\s*\(.*?^endmodule", patch, cell_text, flags=re.M | re.S)


def cell_modules(cell_text):
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", cell_text, re.M | re.S)}


# Variant on VDD_MOD: the outputs and the inputs of the flop or latch UDP are xored with the rail
# signal, so x while off and nothing loaded; the UDP's notifier, undriven here, takes the rail,
# and by the UDP's table each change of it makes the state x. Returns the text and state nets.
def off_variant(name, text):
    ports = re.match(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    outputs = [port for port in (item.strip() for item in ports.group(1).split(","))
               if re.search(r"^\s*output\s+(?:\w+\s*,\s*)*" + port + r"\b", text, re.M)]
    if not outputs:
        sys.exit("error: no output found in cell " + name)
    begin = text.find("// Function")
    end = min(position for position in (text.find("// Timing"), text.find("specify"), text.rindex("endmodule"))
              if position >= 0)
    if begin < 0 or end < begin:
        sys.exit("error: no function section in cell " + name)
    declarations, function, rest = text[:begin], text[begin:end], text[end:]
    declarations = re.sub(r"^module\s+" + name + r"\s*\((.*?)\);",
                          lambda match: "module %s%s (%s, %s);\n\tinput %s;" % (VARIANT, name, match.group(1), RAIL_OFF, RAIL_OFF),
                          declarations, count=1, flags=re.S)
    nets = []
    gates = []
    states = []

    def gate_state(match):
        indent, udp, terminals = match.groups()
        terminals = [terminal.strip() for terminal in terminals.split(",")]
        if len(terminals) < 3 or terminals[1] != "notifier":
            return match.group(0)
        states.append(terminals[0])
        gated = [terminals[0], RAIL_OFF]
        for terminal in terminals[2:]:
            net = "cpm_off_%d" % len(gates)
            nets.append(net)
            gates.append("\txor (%s, %s, %s);\n" % (net, terminal, RAIL_OFF))
            gated.append(net)
        return "%s%s (%s);" % (indent, udp, ", ".join(gated))

    function = re.sub(r"^(\s*)(ihp_\w+)\s*\(([^;]*)\);", gate_state, function, flags=re.M)

    # each output: a final buf or not becomes xor or xnor with the rail, any other driver
    # drives a net of its own that is xored with the rail
    for port in outputs:
        uses = len(re.findall(r"\b" + port + r"\b", function))
        single = re.search(r"^(\s*)(buf|not)(\s*(?:#\([^)]*\))?\s*)\(\s*" + port + r"\s*,\s*([^,;()]+?)\s*\);",
                           function, re.M)
        if single and uses == 1:
            primitive = "xor" if single.group(2) == "buf" else "xnor"
            function = (function[:single.start()] + "%s%s%s(%s, %s, %s);" % (
                single.group(1), primitive, single.group(3), port, single.group(4), RAIL_OFF) + function[single.end():])
        elif uses:
            net = "cpm_off_" + port
            function = re.sub(r"\b" + port + r"\b", net, function)
            nets.append(net)
            gates.append("\txor (%s, %s, %s);\n" % (port, net, RAIL_OFF))
        else:
            sys.exit("error: no driver of %s in cell %s" % (port, name))
    if nets:
        function = "// Function\n\twire %s;\n" % ", ".join(nets) + function[len("// Function"):]
        function = function.rstrip() + "\n\n\t// VDD_MOD\n" + "".join(gates)
    return declarations + function.rstrip() + "\n\n\t" + rest, states


def walk(modules, cells, module, path, flops, partitions):
    for cell, instance in modules[module]:
        here = path + [instance]
        if cell == PARTITION:
            partitions.append(here)
        elif cell in modules:
            walk(modules, cells, cell, here, flops, partitions)
        elif cell in cells:
            flops.append(here)


def label(path):
    return "/".join(path).replace("\\", "\\\\").replace('"', '\\"')


# The partition's netlist: a run-time copy whose kit cells are the variants on VDD_MOD, the
# variants themselves, and for the testbench the SRAM models to clear at a power loss and the
# state of every sequential cell, to be found unknown while the rail is off
def prepare_partition(netlist, netlist_out, checks_out, cell_text):
    kit = cell_modules(cell_text)
    modules = read_modules([netlist])
    if PARTITION not in modules:
        sys.exit("error: no module " + PARTITION + " in " + netlist)
    if TOP in modules:
        sys.exit("error: the partition netlist " + netlist + " defines " + TOP)

    variants = {}
    sequential = []
    srams = []

    def visit(module, path):
        for cell, instance in modules[module]:
            here = path + [instance]
            if cell in modules:
                visit(cell, here)
            elif cell in kit:
                if cell not in variants:
                    variants[cell] = off_variant(cell, kit[cell])
                if variants[cell][1]:
                    sequential.append((here, variants[cell][1]))
            elif cell.startswith(MACRO):
                srams.append(here)
            else:
                sys.exit("error: no model of cell %s (%s) in the partition netlist" % (cell, "/".join(here)))

    visit(PARTITION, [])
    if not sequential:
        sys.exit("error: no sequential cells in " + PARTITION)
    with open(netlist) as source:
        if re.search(r"\b" + RAIL_NET + r"\b", source.read()):
            sys.exit("error: %s already names a net in %s" % (RAIL_NET, netlist))

    renamed = 0
    header = False
    with open(netlist) as source, open(netlist_out, "w") as handle:
        for line in source:
            match = INSTANCE.match(line)
            if line.startswith("module "):
                header = True
            elif match and match.group(1) in variants:
                line = "%s%s%s.%s(%s), %s" % (line[:match.start(1)], VARIANT, line[match.start(1):match.end()],
                                             RAIL_OFF, RAIL_NET, line[match.end():])
                renamed += 1
            handle.write(line)
            if header and line.rstrip().endswith(");"):
                header = False
                handle.write(" wire %s;\n buf (%s, %s);\n" % (RAIL_NET, RAIL_NET, RAIL_SOURCE))

    states = sum(len(names) for _, names in sequential)
    with open(checks_out, "w") as handle:
        handle.write("// from %s\n" % netlist)
        handle.write("localparam PARTITION_STATES = %d;\n" % states)
        handle.write("localparam PARTITION_SRAMS = %d;\n\n" % len(srams))
        handle.write("task partition_srams_lost;\n  begin\n")
        for partition in PARTITIONS:
            for path in srams:
                reference = "dut." + ".".join(escaped(name) for name in [partition] + path)
                handle.write("    lost_bits = lost_bits + $power_loss(%s);\n" % reference)
        handle.write("  end\nendtask\n\n")
        handle.write("task check_partition_states;\n  begin\n")
        for partition in PARTITIONS:
            for path, names in sequential:
                for name in names:
                    reference = "dut." + ".".join(escaped(item) for item in [partition] + path) + "." + name
                    where = label([partition] + path) + ("" if len(names) == 1 else "." + name)
                    handle.write('    if (%s === 1\'bx) states_lost = states_lost + 1; else state_kept("%s");\n'
                                 % (reference, where))
        handle.write("  end\nendtask\n")
    print("%d sequential cells (%d states) and %d SRAM macros in %s, %d cell instances on variants of %d cells"
          % (len(sequential), states, len(srams), PARTITION, renamed, len(variants)))
    return "".join("\n" + text + "\n" for _, (text, _) in sorted(variants.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", action="store_true", help="the first argument is a folder of RTL")
    parser.add_argument("--partition", help="the partition's netlist")
    parser.add_argument("--partition-out", help="run-time copy of the partition's netlist")
    parser.add_argument("--partition-checks", help="SRAM and state checks of the partition's netlist")
    parser.add_argument("netlist")
    parser.add_argument("cells")
    parser.add_argument("checks")
    parser.add_argument("cells_out")
    args = parser.parse_args()
    if args.partition and (args.rtl or not args.partition_out or not args.partition_checks):
        sys.exit("error: --partition goes with a top netlist, --partition-out and --partition-checks")

    with open(args.cells) as handle:
        cell_text = handle.read()
    cells = sequential_cells(cell_text)
    if not cells:
        sys.exit("error: no flop models found in " + args.cells)

    if args.rtl:
        sources = sorted(glob.glob(os.path.join(args.netlist, "*.v")))
        if not sources:
            sys.exit("error: no Verilog files in " + args.netlist)
    else:
        sources = [args.netlist]
    modules = read_modules(sources)
    if TOP not in modules:
        sys.exit("error: no module " + TOP + " in " + args.netlist)
    if PARTITION in modules and not args.rtl:
        sys.exit("error: the netlist defines " + PARTITION + ", which must come from the RTL")
    flops = []
    partitions = []
    walk(modules, cells, TOP, [], flops, partitions)
    names = sorted(".".join(path) for path in partitions)
    if names != PARTITIONS:
        sys.exit("error: partition instances " + " ".join(names) + ", expected " + " ".join(PARTITIONS))
    if not flops and not args.rtl:
        sys.exit("error: no flops in " + TOP)

    delayed = delay_flop_outputs(cell_text, cells)
    if delayed == cell_text:
        sys.exit("error: no flop outputs to delay in " + args.cells)
    if args.partition:
        delayed += prepare_partition(args.partition, args.partition_out, args.partition_checks, delayed)
    with open(args.cells_out, "w") as handle:
        handle.write(delayed)

    # The RTL has no flop cells, so every register of the top, less those of the partitions,
    # SRAM models and kit cells, is checked at run time by $unknown_regs. FLOPS then only
    # sizes the netlist checks' bookkeeping.
    if args.rtl:
        with open(args.checks, "w") as handle:
            handle.write("localparam FLOPS = 1;\n")
            handle.write("localparam [8*16-1:0] CHECKED = \"registers\";\n\n")
            handle.write("task check_flops;\n  begin\n")
            handle.write("    flops_unknown = $unknown_regs(dut, cycle);\n")
            handle.write("    flop_total = $top_regs(dut);\n")
            handle.write("  end\nendtask\n")
        print("RTL of %s, %d partition instances" % (TOP, len(partitions)))
        return

    with open(args.checks, "w") as handle:
        handle.write("localparam FLOPS = %d;\n" % len(flops))
        handle.write("localparam [8*16-1:0] CHECKED = \"flops\";\n\n")
        handle.write("task check_flops;\n  begin\n")
        handle.write("    flop_total = FLOPS;\n")
        for index, path in enumerate(flops):
            reference = "dut." + ".".join(escaped(name) for name in path) + ".Q"
            label = "/".join(path).replace("\\", "\\\\").replace('"', '\\"')
            handle.write('    if (^%s === 1\'bx) flop_unknown(%d, "%s");\n' % (reference, index, label))
        handle.write("  end\nendtask\n")
    print("%d flops in %s, %d partition instances" % (len(flops), TOP, len(partitions)))


if __name__ == "__main__":
    main()
