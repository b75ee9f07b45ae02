#!/usr/bin/env python3
"""Revision comparison of one level's layout and constraints"""

import argparse
import collections
import re
import sys

SECTIONS = {"COMPONENTS", "PINS", "SPECIALNETS"}
SKIPPED = {"VIAS", "NONDEFAULTRULES", "BLOCKAGES", "NETS", "REGIONS", "GROUPS", "FILLS", "STYLES",
           "PROPERTYDEFINITIONS", "SCANCHAINS", "PINPROPERTIES", "COMPONENTMASKSHIFT", "SLOTS"}
BUDGET_COMMANDS = {
    "create_clock": "clocks",
    "create_generated_clock": "clocks",
    "set_propagated_clock": "clocks",
    "set_clock_latency": "clocks",
    "set_clock_uncertainty": "uncertainty",
    "set_input_delay": "port delays",
    "set_output_delay": "port delays",
    "set_timing_derate": "derates",
}
SHOWN = 5


class Unreadable(Exception):
    pass


def statements(handle):
    """Yield (section, tokens) for each statement of the header and of the
    sections read"""
    section = None
    pending = []
    for line in handle:
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        word = stripped.split(None, 1)[0]
        if section is None and (word in SECTIONS or word in SKIPPED):
            section = word
            pending = []
            continue
        if section is not None and stripped.split() == ["END", section]:
            section = None
            pending = []
            continue
        if section in SKIPPED:
            continue
        pending.append(stripped)
        if stripped.endswith(";"):
            yield section, " ".join(pending).replace(";", " ;").split()
            pending = []


def points_of(tokens, start):
    """Numbers of the point that opens at start, and the index after it"""
    end = tokens.index(")", start)
    return tokens[start + 1:end], end + 1


def parse_pin(tokens):
    name = tokens[1]
    direction = ""
    shapes = []
    layer_shapes = []
    place = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if keyword == "DIRECTION":
                direction = tokens[index + 2]
                index += 3
            elif keyword == "PORT":
                if layer_shapes:
                    shapes.append((tuple(layer_shapes), place))
                layer_shapes = []
                place = None
                index += 2
            elif keyword in ("LAYER", "POLYGON"):
                layer = tokens[index + 2]
                index += 3
                points = []
                while index < len(tokens) and tokens[index] in ("(", "MASK", "SPACING", "DESIGNRULEWIDTH"):
                    if tokens[index] == "(":
                        numbers, index = points_of(tokens, index)
                        points.append(tuple(numbers))
                    else:
                        index += 2
                layer_shapes.append((keyword, layer, tuple(points)))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                numbers, index = points_of(tokens, index + 2)
                place = (tuple(numbers), tokens[index])
                index += 1
            else:
                index += 2
        else:
            index += 1
    if layer_shapes or place:
        shapes.append((tuple(layer_shapes), place))
    flat = [(kind, layer, points, port_place) for port_shapes, port_place in shapes
            for kind, layer, points in port_shapes]
    return name, (direction, tuple(sorted(flat, key=repr)))


def parse_component(tokens, cell_pattern):
    name, master = tokens[1], tokens[2]
    if cell_pattern.search(master):
        return None
    place = ("UNPLACED",)
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            numbers, after = points_of(tokens, index + 1)
            place = (token, tuple(numbers), tokens[after])
            break
    return name, (master, place)


def wire_elements(tokens):
    """Split a special net's routing into elements, each a token tuple with
    the '*' coordinates resolved"""
    elements = []
    current = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            current = []
            elements.append(current)
            index += 2
            continue
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] == "SHIELD":
            current = []
            elements.append(current)
            index += 3
            continue
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("RECT", "POLYGON"):
            current = [tokens[index + 1]]
            elements.append(current)
            index += 2
            continue
        if token == "+" and current is not None and index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            current.extend(tokens[index + 1:index + 3])
            index += 3
            continue
        if token == "+":
            current = None
            index += 2
            continue
        if token == "NEW":
            current = []
            elements.append(current)
            index += 1
            continue
        if token == ";":
            break
        if current is not None:
            if token == "(":
                numbers, index = points_of(tokens, index)
                previous = [item for item in current if isinstance(item, tuple)]
                if previous:
                    numbers = [previous[-1][axis] if value == "*" and axis < len(previous[-1]) else value
                               for axis, value in enumerate(numbers)]
                current.append(tuple(numbers))
                continue
            current.append(token)
        index += 1
    shapes = []
    for element in elements:
        if not element:
            continue
        layer = element[1] if element[0] in ("RECT", "POLYGON") else element[0]
        shapes.append((layer, tuple(element)))
    return shapes


def read_def(path, cell_pattern):
    layout = {
        "units": None, "design": None, "die": None, "rows": [],
        "pins": {}, "macros": {}, "grid": collections.Counter(), "supplies": [],
    }
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        for section, tokens in statements(handle):
            if section is None:
                keyword = tokens[0]
                if keyword == "DESIGN":
                    layout["design"] = tokens[1]
                elif keyword == "UNITS":
                    layout["units"] = tokens[3]
                elif keyword == "DIEAREA":
                    corners = []
                    index = 1
                    while index < len(tokens) and tokens[index] == "(":
                        numbers, index = points_of(tokens, index)
                        corners.append(tuple(int(value) for value in numbers))
                    layout["die"] = tuple(corners)
                elif keyword == "ROW":
                    layout["rows"].append(tuple(tokens[2:-1]))
            elif section == "PINS" and tokens[0] == "-":
                name, pin = parse_pin(tokens)
                layout["pins"][name] = pin
            elif section == "COMPONENTS" and tokens[0] == "-":
                macro = parse_component(tokens, cell_pattern)
                if macro:
                    layout["macros"][macro[0]] = macro[1]
            elif section == "SPECIALNETS" and tokens[0] == "-":
                net = tokens[1]
                use = tokens[tokens.index("USE") + 1] if "USE" in tokens else ""
                if use not in ("POWER", "GROUND"):
                    continue
                layout["supplies"].append(net)
                for layer, shape in wire_elements(tokens):
                    layout["grid"][(net, layer, shape)] += 1
    if layout["die"] is None:
        raise Unreadable(f"{path}: no DIEAREA, so it is no complete DEF")
    return layout


def core_of(rows):
    """Bounding box of the rows; a row's height is the least step between rows"""
    if not rows:
        return None
    heights = sorted({int(row[2]) for row in rows})
    step = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    boxes = []
    for row in rows:
        x, y = int(row[1]), int(row[2])
        count_x, count_y = int(row[5]), int(row[7])
        step_x = int(row[9]) if len(row) > 9 else 0
        step_y = int(row[10]) if len(row) > 10 else 0
        boxes.append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y + step))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def shape_text(shape):
    return " ".join(f"( {' '.join(item)} )" if isinstance(item, tuple) else item for item in shape)


def microns(values, units):
    return " ".join(f"{int(value) / units:g}" for value in values)


def report_sets(label, only_a, only_b, changed, show):
    lines = []
    if only_a:
        lines.append(f"  {len(only_a)} {label} only in A: {', '.join(sorted(only_a)[:SHOWN])}")
    if only_b:
        lines.append(f"  {len(only_b)} {label} only in B: {', '.join(sorted(only_b)[:SHOWN])}")
    for name in sorted(changed)[:SHOWN]:
        lines.append(f"  {name}: {show(name)}")
    if len(changed) > SHOWN:
        lines.append(f"  and {len(changed) - SHOWN} more {label} that differ")
    return lines


def compare_outline(a, b):
    units = int(a["units"] or 1)
    core_a, core_b = core_of(a["rows"]), core_of(b["rows"])
    summary = (f"die {microns(sum(a['die'], ()), units)} um, "
               f"core {microns(core_a or (), units)} um, {len(a['rows'])} rows")
    lines = []
    for label, value_a, value_b in (("units", a["units"], b["units"]), ("design", a["design"], b["design"]),
                                    ("die", a["die"], b["die"]), ("core", core_a, core_b)):
        if value_a != value_b:
            lines.append(f"  {label}: A {value_a}, B {value_b}")
    if sorted(a["rows"]) != sorted(b["rows"]):
        rows_a, rows_b = set(a["rows"]), set(b["rows"])
        lines.append(f"  rows: {len(rows_a - rows_b)} only in A, {len(rows_b - rows_a)} only in B")
    return summary, lines


def compare_pins(a, b):
    names_a, names_b = set(a["pins"]), set(b["pins"])
    changed = [name for name in names_a & names_b if a["pins"][name] != b["pins"][name]]

    def show(name):
        direction_a, shapes_a = a["pins"][name]
        direction_b, shapes_b = b["pins"][name]
        if direction_a != direction_b:
            return f"direction A {direction_a}, B {direction_b}"
        text = [f"{len(shapes_a)} shapes in A, {len(shapes_b)} in B"]
        for label, only in (("A", set(shapes_a) - set(shapes_b)), ("B", set(shapes_b) - set(shapes_a))):
            for kind, layer, points, place in sorted(only, key=repr)[:2]:
                text.append(f"only in {label} {layer} {shape_text(points)} at {shape_text(place or ())}")
        return ", ".join(text)

    summary = f"{len(names_a)} pins"
    return summary, report_sets("pins", names_a - names_b, names_b - names_a, changed, show)


def compare_macros(a, b):
    names_a, names_b = set(a["macros"]), set(b["macros"])
    changed = [name for name in names_a & names_b if a["macros"][name] != b["macros"][name]]

    def show(name):
        return ", ".join(f"{label} {master} {shape_text(place)}"
                         for label, (master, place) in (("A", a["macros"][name]), ("B", b["macros"][name])))

    masters = collections.Counter(master for master, _ in a["macros"].values())
    summary = f"{len(names_a)} macros ({', '.join(f'{count} {master}' for master, count in sorted(masters.items()))})"
    return summary, report_sets("macros", names_a - names_b, names_b - names_a, changed, show)


def compare_grid(a, b):
    lines = []
    if sorted(a["supplies"]) != sorted(b["supplies"]):
        lines.append(f"  supply nets: A {sorted(a['supplies'])}, B {sorted(b['supplies'])}")
    by_layer_a = collections.Counter()
    by_layer_b = collections.Counter()
    for (net, layer, _), count in a["grid"].items():
        by_layer_a[(net, layer)] += count
    for (net, layer, _), count in b["grid"].items():
        by_layer_b[(net, layer)] += count
    only_a = a["grid"] - b["grid"]
    only_b = b["grid"] - a["grid"]
    for key in sorted(set(by_layer_a) | set(by_layer_b)):
        missing = [shape for (net, layer, shape) in only_a.elements() if (net, layer) == key]
        extra = [shape for (net, layer, shape) in only_b.elements() if (net, layer) == key]
        if missing or extra:
            net, layer = key
            lines.append(f"  {net} {layer}: {by_layer_a[key]} shapes in A, {by_layer_b[key]} in B, "
                         f"{len(missing)} only in A, {len(extra)} only in B")
            for shape in missing[:2]:
                lines.append(f"    only in A: {shape_text(shape)}")
            for shape in extra[:2]:
                lines.append(f"    only in B: {shape_text(shape)}")
    layers = collections.Counter()
    for (net, layer), count in by_layer_a.items():
        layers[layer] += count
    summary = f"{sum(layers.values())} shapes of {' '.join(sorted(a['supplies']))} ({', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))})"
    return summary, lines


def read_budgets(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    text = re.sub(r"\\\n", " ", text)
    budgets = collections.Counter()
    for line in text.splitlines():
        words = line.split(None, 1)
        if not words or words[0] not in BUDGET_COMMANDS:
            continue
        # The reference register of a port budget is picked from each
        # layout's own clock tree, so only the clock and the value count
        line = re.sub(r"-reference_pin\s+\[get_pins\s+(\{[^}]*\}|\S+)\]", "", line)
        budgets[(BUDGET_COMMANDS[words[0]], " ".join(line.split()))] += 1
    return budgets


def compare_budgets(pairs):
    lines = []
    counts = collections.Counter()
    for mode, path_a, path_b in pairs:
        a, b = read_budgets(path_a), read_budgets(path_b)
        for (kind, _), count in a.items():
            counts[kind] += count
        for label, only in (("A", a - b), ("B", b - a)):
            for kind in sorted({kind for kind, _ in only}):
                found = [line for (each, line) in only.elements() if each == kind]
                lines.append(f"  {mode} {kind}: {len(found)} lines only in {label}")
                for line in found[:2]:
                    lines.append(f"    {line}")
    modes = ", ".join(mode for mode, _, _ in pairs)
    summary = f"{modes}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    return summary, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="label of the pair, such as are_top")
    parser.add_argument("--def", dest="defs", nargs=2, required=True, metavar=("A", "B"))
    parser.add_argument("--sdc", nargs=3, action="append", default=[], metavar=("MODE", "A", "B"),
                        help="constraints of one mode of both revisions")
    parser.add_argument("--cell-pattern", default=r"_ASAP7_75t_",
                        help="masters that match are standard cells, every other component is a macro")
    arguments = parser.parse_args()

    cell_pattern = re.compile(arguments.cell_pattern)
    print(f"compare {arguments.name}: A {arguments.defs[0]}", flush=True)
    print(f"compare {arguments.name}: B {arguments.defs[1]}", flush=True)
    try:
        a = read_def(arguments.defs[0], cell_pattern)
        b = read_def(arguments.defs[1], cell_pattern)
        results = [
            ("outline", compare_outline(a, b)),
            ("pins", compare_pins(a, b)),
            ("macros", compare_macros(a, b)),
            ("power grid", compare_grid(a, b)),
        ]
        if arguments.sdc:
            results.append(("budgets", compare_budgets(arguments.sdc)))
    except Unreadable as error:
        print(f"compare {arguments.name}: cannot compare, {error}")
        return 2

    differing = []
    for label, (summary, lines) in results:
        verdict = "differs" if lines else "same"
        print(f"compare {arguments.name}: {label} {verdict}, {summary}")
        for line in lines:
            print(line)
        if lines:
            differing.append(label)
    if not arguments.sdc:
        print(f"compare {arguments.name}: budgets not compared, no constraints given")
    if differing:
        print(f"compare {arguments.name}: FAIL, {len(differing)} of {len(results)} classes differ ({', '.join(differing)})")
        return 1
    print(f"compare {arguments.name}: PASS, all {len(results)} classes the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
