#!/usr/bin/env python3
import re
import sys


def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    sys.exit("error: unbalanced braces")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: liberty_window.py LIBERTY PIN...")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    setup = None
    hold = None
    for pin in sys.argv[2:]:
        match = re.search(r"\bpin\s*\(\s*\"?" + pin + r"\"?\s*\)\s*\{", text)
        if not match:
            sys.exit("error: no pin %s in %s" % (pin, sys.argv[1]))
        body = block(text, match.start())
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = block(body, timing.start())
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", group)
            related = re.search(r"related_pin\s*:\s*\"?(\w+)", group)
            if not kind or not related or related.group(1) != "A_CLK":
                continue
            values = [float(value) for row in re.findall(r"values\s*\(([^;]*)\)\s*;", group)
                      for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", row)]
            if not values:
                continue
            if kind.group(1) == "setup_rising":
                setup = max(values + ([setup] if setup is not None else []))
            elif kind.group(1) == "hold_rising":
                hold = max(values + ([hold] if hold is not None else []))
    if setup is None or hold is None:
        sys.exit("error: no setup or hold to A_CLK for %s" % " ".join(sys.argv[2:]))
    unit = re.search(r"time_unit\s*:\s*\"1(\w+)\"", text)
    scale = {"ns": 1000, "ps": 1}.get(unit.group(1) if unit else "ns")
    if scale is None:
        sys.exit("error: time unit %s" % unit.group(1))
    print("%d %d" % (round(setup * scale), round(hold * scale)))


if __name__ == "__main__":
    main()
