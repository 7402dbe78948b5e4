#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

TOP = "cpm_top"
CLOCK_UNIT = "u_clock"
CLOCK_SYNC = "u_clk_reset"

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(" + IDENTIFIER + r")(.*?)^\s*endmodule", re.M | re.S)

# netlist instances, by their path with "/" between levels, which is also how a flat
# netlist spells them
# the flow names a tie cell after the flop it fed (stage1$_DFF_PN0__8679), so only a flop's
# own name matches
FIRST_STAGE = re.compile(r"^" + CLOCK_UNIT + r"/(u_\w+)/stage1(?:\$_DFFE?_[A-Z0-9]+_)?$")
CFG_GATE = re.compile(r"^" + CLOCK_UNIT + r"/u_cfg_gate/u_icg$")
CLK_DOMAIN_FLOP = re.compile(r"^" + CLOCK_UNIT + r"/phase(?:\$\S*)?$")
CFG_DOMAIN_FLOP = re.compile(r"^u_axi/bvalid(?:\$\S*)?$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def reference(path, pin=None):
    text = "dut." + ".".join(escaped(name) for name in path)
    return text + "." + pin if pin else text


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            body = match.group(2)
            instances = [(plain(cell), plain(name)) for cell, name in INSTANCE.findall(body)]
            modules[plain(match.group(1))] = (body, instances)
    return modules


def cell_pins(path):
    with open(path) as handle:
        text = handle.read()
    return {name: {pin.strip() for pin in ports.split(",")}
            for name, ports in re.findall(r"^module\s+(\w+)\s*\((.*?)\)\s*;", text, re.M | re.S)}


def walk(modules, cells, module, path, leaves):
    for cell, name in modules[module][1]:
        if cell in modules:
            walk(modules, cells, cell, path + [name], leaves)
        elif cell in cells:
            leaves.append((path + [name], cell))


def one(leaves, pattern, pin, cells, what):
    found = [(path, cell) for path, cell in leaves if pattern.match("/".join(path))]
    if len(found) != 1:
        sys.exit("error: %d instances of %s (%s) found, expected one" % (len(found), what, pattern.pattern))
    path, cell = found[0]
    if pin not in cells[cell]:
        sys.exit("error: %s is a %s, which has no pin %s" % ("/".join(path), cell, pin))
    return path


# A first stage is forced on its Q net. Icarus joins a cell's input pins to the nets
# outside, so a force on D or RESET_B would also reach every other flop on that tie or reset net.
def netlist_probes(modules, cells):
    leaves = []
    walk(modules, cells, TOP, [], leaves)
    stages = []
    for path, cell in leaves:
        match = FIRST_STAGE.match("/".join(path))
        if match:
            if "Q" not in cells[cell] or "CLK" not in cells[cell]:
                sys.exit("error: %s is a %s, not a flop" % ("/".join(path), cell))
            stages.append((match.group(1), reference(path, "Q")))
    probes = {
        "clk_cfg": reference(one(leaves, CFG_GATE, "GCLK", cells, "the clk_cfg gate"), "GCLK"),
        "rst_clk_n": reference(one(leaves, CLK_DOMAIN_FLOP, "RESET_B", cells, "phase"), "RESET_B"),
        "rst_cfg_n": reference(one(leaves, CFG_DOMAIN_FLOP, "RESET_B", cells, "the bvalid flop"), "RESET_B"),
    }
    return stages, probes


# RTL: the synchronizers are instances in the clock unit of a module with a register stage1
def rtl_probes(modules):
    clock = [cell for cell, name in modules[TOP][1] if name == CLOCK_UNIT]
    if len(clock) != 1 or clock[0] not in modules:
        sys.exit("error: no instance %s in %s" % (CLOCK_UNIT, TOP))
    body, instances = modules[clock[0]]
    stages = []
    for cell, name in instances:
        if cell in modules and re.search(r"^\s*reg\s+stage1\s*;", modules[cell][0], re.M):
            stages.append((name, reference([CLOCK_UNIT, name, "stage1"])))
    probes = {}
    for net in ("clk_cfg", "rst_clk_n", "rst_cfg_n"):
        if not re.search(r"\b(?:wire|reg|output\s+wire|output\s+reg)\s+" + net + r"\b", body):
            sys.exit("error: no net %s in %s" % (net, clock[0]))
        probes[net] = reference([CLOCK_UNIT, net])
    return stages, probes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", action="store_true", help="the design is a folder of RTL")
    parser.add_argument("design")
    parser.add_argument("cells")
    parser.add_argument("output")
    args = parser.parse_args()

    if args.rtl:
        sources = sorted(glob.glob(os.path.join(args.design, "*.v")))
        if not sources:
            sys.exit("error: no Verilog files in " + args.design)
    else:
        sources = [args.design]
    modules = read_modules(sources)
    if TOP not in modules:
        sys.exit("error: no module %s in %s" % (TOP, args.design))
    cells = cell_pins(args.cells)
    if not cells:
        sys.exit("error: no cell models in " + args.cells)

    if args.rtl:
        stages, probes = rtl_probes(modules)
    else:
        stages, probes = netlist_probes(modules, cells)
    names = [name for name, _ in stages]
    if len(set(names)) != len(names):
        sys.exit("error: more than one first stage in a synchronizer: " + " ".join(names))
    if len(names) > 4:
        sys.exit("error: %d first stages found, the testbench resolves four at most" % len(names))
    if CLOCK_SYNC not in names:
        sys.exit("error: no first stage of %s.%s found" % (CLOCK_UNIT, CLOCK_SYNC))
    # the clk synchronizer is index 0, since e0 is counted from its first stage
    stages.sort(key=lambda stage: (stage[0] != CLOCK_SYNC, stage[0]))

    lines = ["// probes of %s" % args.design]
    for net, text in probes.items():
        lines.append("`define PROBE_%s %s" % (net.upper(), text))
    lines.append("`define PROBE_FIRST_STAGE %s" % stages[0][1])
    lines.append("")
    lines.append("localparam FIRST_STAGES = %d;" % len(stages))
    # A register keeps a released force until its next assignment, so it is released
    # before the next clock edge. A net goes back to its driver at once, so the Q net of a
    # cell is released after that edge, when the cell's own state is the same in any case.
    lines.append("localparam FIRST_STAGE_REGISTER = %d;" % (1 if args.rtl else 0))
    lines.append("")
    lines.append("function string first_stage_name;")
    lines.append("  input integer index;")
    lines.append("  begin")
    lines.append("    case (index)")
    for index, (name, _) in enumerate(stages):
        lines.append('      %d: first_stage_name = "%s.stage1";' % (index, name))
    lines.append('      default: first_stage_name = "none";')
    lines.append("    endcase")
    lines.append("  end")
    lines.append("endfunction")
    lines.append("")
    lines.append("task first_stage_force;")
    lines.append("  input integer index;")
    lines.append("  input         value;")
    lines.append("  begin")
    lines.append("    case (index)")
    for index, (_, text) in enumerate(stages):
        lines.append("      %d: if (value) force %s = 1'b1; else force %s = 1'b0;" % (index, text, text))
    lines.append("    endcase")
    lines.append("  end")
    lines.append("endtask")
    lines.append("")
    lines.append("task first_stage_release;")
    lines.append("  input integer index;")
    lines.append("  begin")
    lines.append("    case (index)")
    for index, (_, text) in enumerate(stages):
        lines.append("      %d: release %s;" % (index, text))
    lines.append("    endcase")
    lines.append("  end")
    lines.append("endtask")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print("%s: first stages %s" % ("RTL" if args.rtl else "netlist", ", ".join(text for _, text in stages)))
    for net, text in probes.items():
        print("%s at %s" % (net, text))


if __name__ == "__main__":
    main()
