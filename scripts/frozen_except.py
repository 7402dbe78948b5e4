#!/usr/bin/env python3
"""Write the except list of a [frozen] table from an ECO's change list.

Each line of the change list is 'ACTION INSTANCE MASTER GROUP'. The removed cells replace the
'except = [...]' array of the configuration, grouped with a comment for each group.
"""
import argparse
import re
import sys

GROUPS = {
    "clk_cfg_reset": {
        "removed": "the clk_cfg synchronizer's two flops, whose work cfg_release takes over",
        "added": "cfg_release, the clk register that releases the clk_cfg domain",
        "changed": "the clk_cfg reset's scan-bypass mux, now fed by cfg_release",
    },
    "enable": {
        "removed": "a buffer that drove the clock gate's enable alone",
        "added": "the clock gate's own enable NAND gate and its driver",
        "changed": "the clk_cfg clock gate, whose enable pin moves to that net",
    },
    "rst_clk_n": {"removed": "rst_clk_n's repair buffers", "added": "rst_clk_n's planned tree"},
    "rst_cfg_n": {"removed": "rst_cfg_n's repair buffers", "added": "rst_cfg_n's planned tree"},
    "scan": {"changed": "scan flops whose scan input moves as new flops join a chain or old ones leave it"},
    "antenna": {"added": "antenna diodes on rerouted nets"},
    "pgood": {
        "removed": "the power-good synchronizer's stages under their old names; they stay in place, renamed as registers that reset high",
        "added": "the same stages under their new names, and the inverters at their input and output",
    },
    "command": {"added": "the gate that hides power_command from the power state when a channel reset comes with it"},
    "playback": {"added": "the playback reset's stages, scan bypass, tie and the phase copy's flop"},
    "clk_cfg_phase": {"removed": "clk_cfg_phase's repair buffers that drove sequencer pins alone"},
    "playback_phase": {"added": "playback_phase's planned tree"},
    "playback_reset": {
        "removed": "reset tree buffers left without loads when the playback registers moved",
        "added": "rst_playback_n's planned tree",
    },
}
ACTIONS = ("removed", "added", "changed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes")
    parser.add_argument("config")
    args = parser.parse_args()

    entries = {}
    with open(args.changes) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or fields[3] not in GROUPS or fields[0] not in GROUPS[fields[3]]:
                sys.exit(f"error: {args.changes}:{number}: cannot read '{line.rstrip()}'")
            action, name, _, group = fields
            entries.setdefault((group, action), []).append(name)
    if not entries:
        sys.exit(f"error: {args.changes} lists no change")

    # only removed cells are changes to the kept items; added and rewired cells are not
    lines = ["except = ["]
    for group in GROUPS:
        for action in ("removed",):
            names = entries.get((group, action), [])
            if not names:
                continue
            lines.append(f"  # {action}: {GROUPS[group][action]}")
            for name in sorted(set(names)):
                lines.append('  "' + name.replace("\\", "\\\\") + '",')
    lines.append("]")

    with open(args.config) as handle:
        text = handle.read()
    pattern = re.compile(r"^except = \[.*?^\]$|^except = \[\]$", re.S | re.M)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"error: {args.config} has no single except array to replace")
    text = pattern.sub(lambda match: "\n".join(lines), text)
    with open(args.config, "w") as handle:
        handle.write(text)
    names = [line for line in lines if line.startswith('  "')]
    print(f"{args.config}: except lists {len(names)} removed cells")


if __name__ == "__main__":
    main()
