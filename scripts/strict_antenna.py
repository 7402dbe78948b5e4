#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DEFAULT_BAR = 200.0
ALLOW_LIMIT = 220.0
MATCH_DISTANCE = 0.5
SHOWN_MARKERS = 20

# the deck's cumulative steps of rule Ant.b and the figure each step judges
STEPS = [
    ("Metal1", "m1_ratio"),
    ("Metal2", "sum_m1_m2"),
    ("Metal3", "sum_m1_m3"),
    ("Metal4", "sum_m1_m4"),
    ("Metal5", "sum_m1_m5"),
    ("TopMetal1", "sum_m1_tm1"),
    ("TopMetal2", "sum_m1_tm2"),
]
METALS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
PER_LAYER = [f"{name}_ratio" for name in METALS + ["v1", "v2", "v3", "v4", "tv1", "tv2"]]

NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
POINT = rf"{NUMBER},{NUMBER}"
CONTOUR = rf"{POINT}(?:;{POINT})*"
GEOMETRY = {
    "polygon": re.compile(rf"\(({CONTOUR})(?:/{CONTOUR})*\)"),
    "box": re.compile(rf"\(({POINT};{POINT})\)"),
    "edge": re.compile(rf"\(({POINT};{POINT})\)"),
    "edge-pair": re.compile(rf"\(({POINT};{POINT})\)[/|]\(({POINT};{POINT})\)(?: \(.*\))?"),
    "path": re.compile(rf"\(({CONTOUR})\) w=.*"),
    "label": re.compile(rf"\('.*',\w+ ({POINT})\)"),
}
VALUE = re.compile(r"(?:\[#([^\]]+)\] )?([a-z-]+): (.*)", re.S)


class InputError(Exception):
    pass


def points(text):
    return [tuple(float(number) for number in pair.split(",")) for pair in re.findall(POINT, text)]


def parse_value(text):
    match = VALUE.fullmatch(text.strip())
    if not match:
        raise InputError(f"unparsed value '{text.strip()[:80]}'")
    tag, kind, payload = match.groups()
    if kind == "float":
        try:
            number = float(payload)
        except ValueError:
            raise InputError(f"unparsed float value '{text.strip()[:80]}'") from None
        if not math.isfinite(number):
            raise InputError(f"float value not finite '{text.strip()[:80]}'")
        return tag, kind, number
    if kind == "text":
        return tag, kind, payload
    pattern = GEOMETRY.get(kind)
    if pattern is None:
        raise InputError(f"unknown value type '{kind}' in '{text.strip()[:80]}'")
    match = pattern.fullmatch(payload)
    if not match:
        raise InputError(f"unparsed {kind} value '{text.strip()[:80]}'")
    hull = [point for group in match.groups() if group for point in points(group)]
    return tag, kind, (payload, hull)


def category_name(text):
    parts = re.findall(r"'((?:[^'\\]|\\.)*)'", text)
    return ".".join(parts) if parts else text.strip()


def read_report(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise InputError(f"{path}: cannot be parsed ({error})") from None
    if root.tag != "report-database":
        raise InputError(f"{path}: not a report database (root '{root.tag}')")
    for section in ("categories", "cells", "items"):
        if root.find(section) is None:
            raise InputError(f"{path}: no {section} section")

    categories = {}

    def walk(element, prefix):
        for category in element.findall("category"):
            name = (category.findtext("name") or "").strip()
            if not name:
                raise InputError(f"{path}: a category without a name")
            full = f"{prefix}{name}"
            categories[full] = (category.findtext("description") or "").strip()
            sub = category.find("categories")
            if sub is not None:
                walk(sub, f"{full}.")

    walk(root.find("categories"), "")
    cells = {(cell.findtext("name") or "").strip() for cell in root.find("cells").findall("cell")}

    items = []
    for number, element in enumerate(root.find("items").findall("item"), 1):
        where = f"{path}: item {number}"
        category = category_name(element.findtext("category") or "")
        cell = (element.findtext("cell") or "").strip()
        if category not in categories:
            raise InputError(f"{where}: category '{category}' is not declared")
        if not cell or cell.split(":")[0] not in cells:
            raise InputError(f"{where}: cell '{cell}' is not declared")
        values = element.find("values")
        if values is None or not values.findall("value"):
            raise InputError(f"{where}: no values")
        shapes, figures = [], {}
        for value in values.findall("value"):
            try:
                tag, kind, payload = parse_value(value.text or "")
            except InputError as error:
                raise InputError(f"{where}: {error}") from None
            if kind == "float" and tag:
                figures[tag] = payload
            elif kind not in ("float", "text"):
                shapes.append((kind, payload[0], payload[1]))
        if not shapes:
            raise InputError(f"{where}: no shape")
        items.append({"category": category, "cell": cell, "shapes": shapes, "figures": figures})
    return root.findtext("top-cell", "").strip(), categories, items


def rule_bar(categories, rules):
    bars = set()
    for name, description in categories.items():
        if name.startswith("Ant.b_"):
            match = re.search(rf"= ({NUMBER})\.?$", description)
            if match:
                bars.add(float(match.group(1)))
    if len(bars) == 1:
        return bars.pop(), "the report's rule text"
    if len(bars) > 1:
        raise InputError(f"rule Ant.b has several limits in the report: {sorted(bars)}")
    for path in rules:
        try:
            value = json.loads(Path(path).read_text())["drc_rules"]["Ant_b"]
            return float(value), f"{path} (Ant_b)"
        except (OSError, ValueError, KeyError, TypeError):
            continue
    return DEFAULT_BAR, "the kit's default"


def bounds(shapes):
    xs = [x for _, _, hull in shapes for x, _ in hull]
    ys = [y for _, _, hull in shapes for _, y in hull]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def gates_of(items, bar):
    steps = dict(STEPS)
    nets = {}
    for item in items:
        if not item["category"].startswith("Ant.b_"):
            continue
        layer = item["category"][len("Ant.b_"):]
        if layer not in steps:
            raise InputError(f"rule {item['category']}: unknown layer")
        figures = item["figures"]
        missing = [name for name in [steps[layer]] + PER_LAYER if name not in figures]
        if missing:
            raise InputError(f"rule {item['category']}, cell {item['cell']}: no {', '.join(missing)} value")
        if item["shapes"][0][0] != "polygon" or len(item["shapes"]) != 1:
            raise InputError(f"rule {item['category']}, cell {item['cell']}: a marker that is not one gate polygon")
        if figures[steps[layer]] < bar - 1e-6:
            raise InputError(f"rule {item['category']}, cell {item['cell']}: {steps[layer]} "
                             f"{figures[steps[layer]]} is under the rule's limit {bar}")

        # the deck marks each gate polygon of a net on its own, with the net's figures
        key = (item["category"], item["cell"], tuple(figures[name] for name in PER_LAYER))
        nets.setdefault(key, []).append(item)

    gates = {}
    for (category, cell, _), members in nets.items():
        polygons = frozenset(item["shapes"][0][1] for item in members)
        gate = gates.setdefault((cell, polygons), {
            "cell": cell,
            "shapes": [item["shapes"][0] for item in members],
            "layers": set(),
            "ratio": 0.0,
            "figures": members[0]["figures"],
        })
        gate["layers"].add(category[len("Ant.b_"):])
        for item in members:
            cumulative = [value for name, value in item["figures"].items()
                          if name.startswith("sum_m1_") or name == "m1_ratio"]
            gate["ratio"] = max([gate["ratio"]] + cumulative)

    order = [name for name, _ in STEPS]
    result = []
    for gate in gates.values():
        gate["x"], gate["y"] = bounds(gate["shapes"])
        marked = sorted(gate["layers"], key=order.index)
        gate["marked"] = marked[0] if len(marked) == 1 else f"{marked[0]}-{marked[-1]}"
        result.append(gate)
    result.sort(key=lambda gate: (-gate["ratio"], gate["cell"], gate["x"], gate["y"]))
    return result


def read_allowances(path):
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split(None, 4)
        try:
            if len(fields) < 5:
                raise ValueError
            x, y, figure = float(fields[1]), float(fields[2]), float(fields[3])
        except ValueError:
            raise InputError(f"{path}:{number}: expected 'cell x y ratio reason', got '{text}'") from None
        if figure > ALLOW_LIMIT:
            raise InputError(f"{path}:{number}: ratio {figure} is over the {ALLOW_LIMIT:.0f} an allowance may reach")
        entries.append({"line": number, "cell": fields[0], "x": x, "y": y, "figure": figure,
                        "reason": fields[4].strip(), "used": False})
    return entries


def judge(gates, entries):
    for gate in gates:
        gate["entry"] = None
        for entry in entries:
            if entry["cell"] == gate["cell"] and math.hypot(entry["x"] - gate["x"], entry["y"] - gate["y"]) <= MATCH_DISTANCE:
                gate["entry"] = entry
                entry["used"] = True
                break
        entry = gate["entry"]
        if entry and gate["ratio"] <= entry["figure"]:
            gate["status"] = "allowed"
        elif entry:
            gate["status"] = f"FAIL (allowed to {entry['figure']:g})"
        else:
            gate["status"] = "FAIL"


def write_table(path, gates):
    header = (f"{'cell':<24} {'x um':>9} {'y um':>9} {'ratio':>7}  {'status':<24} {'marked on':<20}"
              + "".join(f" {name:>7}" for name in METALS) + "  polygons")
    lines = [header]
    for gate in gates:
        figures = gate["figures"]
        lines.append(f"{gate['cell']:<24} {gate['x']:9.1f} {gate['y']:9.1f} {gate['ratio']:7.1f}  "
                     f"{gate['status']:<24} {gate['marked']:<20}"
                     + "".join(f" {figures[f'{name}_ratio']:7.1f}" for name in METALS)
                     + f"  {len(gate['shapes'])}")
    if not gates:
        lines.append("no gate marked")
    path.write_text("\n".join(lines) + "\n")


def report(args):
    top, categories, items = read_report(args.report)
    if args.top and top != args.top:
        raise InputError(f"{args.report}: top cell '{top}', expected '{args.top}'")
    bar, source = rule_bar(categories, args.rules)
    entries = read_allowances(args.allow) if args.allow else []
    gates = gates_of(items, bar)
    judge(gates, entries)
    others = [item for item in items if not item["category"].startswith("Ant.b_")]

    args.out.mkdir(parents=True, exist_ok=True)
    table = args.out / "gates.txt"
    write_table(table, gates)

    print(f"report: {args.report.resolve()} (top cell {top}, {len(items)} markers)")
    print(f"bar: cumulative ratio {bar:g} (rule Ant.b, from {source}); an allowance may reach {ALLOW_LIMIT:g}")
    cells = {}
    for gate in gates:
        cells[gate["cell"]] = cells.get(gate["cell"], 0) + 1
    spread = ", ".join(f"{count} in {cell}" for cell, count in sorted(cells.items()))
    print(f"gates over the bar: {len(gates)}{f' ({spread})' if gates else ''}; table {table.resolve()}")
    width = max((len(gate["status"]) for gate in gates), default=0)
    for gate in gates:
        reason = f"  [{gate['entry']['reason']}]" if gate["entry"] else ""
        print(f"  {gate['status']:<{width}} {gate['cell']} ({gate['x']:.1f}, {gate['y']:.1f}) ratio {gate['ratio']:.1f}"
              f" marked on {gate['marked']}{reason}")

    failed = any(gate["status"].startswith("FAIL") for gate in gates)
    counts = {}
    for item in others:
        counts[item["category"]] = counts.get(item["category"], 0) + 1
    print(f"other rules: {', '.join(f'{name} {count}' for name, count in sorted(counts.items())) or 'none'}")
    shown = {}
    for item in others:
        failed = True
        shown[item["category"]] = shown.get(item["category"], 0) + 1
        if shown[item["category"]] > SHOWN_MARKERS:
            continue
        x, y = bounds(item["shapes"])
        figures = " ".join(f"{name}={value:.4g}" for name, value in sorted(item["figures"].items()) if value)
        print(f"  FAIL {item['category']} {item['cell']} ({x:.1f}, {y:.1f}) {figures}".rstrip())
    for name, count in sorted(counts.items()):
        if count > SHOWN_MARKERS:
            print(f"  FAIL {name}: {count - SHOWN_MARKERS} more markers, in {args.report}")

    if args.allow:
        stale = [entry for entry in entries if not entry["used"]]
        print(f"allowances: {args.allow} ({len(entries)} entries, {len(entries) - len(stale)} used, {len(stale)} stale)")
        for entry in stale:
            print(f"  FAIL stale allowance {args.allow}:{entry['line']}: {entry['cell']} "
                  f"({entry['x']:g}, {entry['y']:g}) {entry['figure']:g}, no gate over the bar there")
            failed = True
    return 1 if failed else 0


def cell_content(layout, cell, db):
    own = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    shapes = db.RecursiveShapeIterator(layout, cell, layout.layer_indexes())
    return own, cell.child_instances(), not shapes.at_end()


def merge(args):
    try:
        import klayout.db as db
    except ImportError:
        raise InputError("the Python module klayout.db is missing, so the GDS cannot be merged") from None

    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.cell(args.top)
    if top is None:
        raise InputError(f"{args.gds}: no cell {args.top}")

    # the merged file's cells replace those of the same name, so a partition that the top's GDS
    # already holds is not doubled
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.merge:
        part = db.Layout()
        part.read(str(path))
        tops = part.top_cells()
        if len(tops) != 1:
            raise InputError(f"{path}: {len(tops)} top cells, expected one")
        if abs(part.dbu - layout.dbu) > 1e-12:
            raise InputError(f"{path}: database unit {part.dbu}, the top's is {layout.dbu}")
        name = tops[0].name
        expected = cell_content(part, tops[0], db)
        cell = layout.cell(name)
        if cell is None or (cell.cell_index() != top.cell_index() and cell.cell_index() not in top.called_cells()):
            raise InputError(f"{path}: its cell {name} is not placed under {args.top} in {args.gds}")
        before = cell_content(layout, cell, db)

        layout.read(str(path), options)
        cell = layout.cell(name)
        after = cell_content(layout, cell, db) if cell else (0, 0, False)
        if not after[2]:
            raise InputError(f"{path}: the merged cell {name} holds no shapes")
        if after[:2] != expected[:2]:
            raise InputError(f"{path}: the merged cell {name} holds {after[0]} shapes and {after[1]} instances, "
                             f"the file's {expected[0]} and {expected[1]}")
        held = "was empty" if not before[2] else f"held {before[0]} shapes and {before[1]} instances, replaced"
        print(f"merged: {path} (cell {name}: {after[0]} shapes, {after[1]} instances; the top's cell {held})")

    if layout.cell(args.top) is None:
        raise InputError(f"the merged layout lost the cell {args.top}")
    layout.write(str(args.output))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Merge the GDS of a level, and read the strict antenna report.")
    commands = parser.add_subparsers(dest="command", required=True)

    merging = commands.add_parser("merge")
    merging.add_argument("--gds", type=Path, required=True)
    merging.add_argument("--top", required=True)
    merging.add_argument("--merge", type=Path, action="append", required=True)
    merging.add_argument("--output", type=Path, required=True)

    reading = commands.add_parser("report")
    reading.add_argument("--report", type=Path, required=True)
    reading.add_argument("--out", type=Path, required=True)
    reading.add_argument("--top")
    reading.add_argument("--allow", type=Path)
    reading.add_argument("--rules", action="append", default=[], help="rule values JSON, used when the report has none")

    args = parser.parse_args()
    try:
        return merge(args) if args.command == "merge" else report(args)
    except (InputError, OSError, RuntimeError) as error:
        print(f"FAIL {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
