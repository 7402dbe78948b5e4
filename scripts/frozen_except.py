#!/usr/bin/env python3
"""Write the except list of a [frozen] table from an ECO's change list.

Each line of the change list is 'ACTION INSTANCE MASTER GROUP'. The list replaces the
'except = [...]' array of the configuration, grouped with a comment for each group.
"""
import argparse
import re
import sys

GROUPS = {
    "clk_cfg_reset": "the clk_cfg domain's synchronizer, replaced by cfg_release on clk, and the mux it feeds",
    "enable": "the clock gate, whose enable gets a net and a driver of its own",
    "rst_clk_n": "rst_clk_n's buffers, replaced by its planned tree",
    "rst_cfg_n": "rst_cfg_n's buffers, replaced by its planned tree",
    "scan": "scan flops whose scan input moves as cfg_release joins a chain and the synchronizer leaves one",
    "antenna": "antenna diodes on rerouted nets",
}
ACTIONS = ("removed", "added", "changed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes")
    parser.add_argument("config")
    args = parser.parse_args()

    entries = {}
    removed = set()
    with open(args.changes) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or fields[0] not in ACTIONS or fields[3] not in GROUPS:
                sys.exit(f"error: {args.changes}:{number}: cannot read '{line.rstrip()}'")
            action, name, _, group = fields
            if action == "removed":
                removed.add(name)
            entries.setdefault((group, action), []).append(name)
    if not entries:
        sys.exit(f"error: {args.changes} lists no change")

    lines = ["except = ["]
    for group in GROUPS:
        for action in ACTIONS:
            names = [name for name in entries.get((group, action), [])
                     if action == "removed" or name not in removed]
            if not names:
                continue
            lines.append(f"  # {action}: {GROUPS[group]}")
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
    print(f"{args.config}: except lists {sum(len(v) for v in entries.values())} changes")


if __name__ == "__main__":
    main()
