#!/usr/bin/env python3
"""Partition abstract against its routed layout"""

import argparse
import collections
import decimal
import os
import sys

SHOWN = 5

# Turn a point about a pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}

# Skip these sections whole
DEF_SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
               "COMPONENTS"}
DEF_AFTER_PINS = {"PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}

# Ignore these statements
DEF_PIN_IGNORED = {"SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
LEF_PIN_IGNORED = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}
LEF_MACRO_IGNORED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "EEQ", "PROPERTY", "FIXEDMASK"}
LEF_HEADER_IGNORED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}


class Unreadable(Exception):
    pass


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def def_statements(handle, path):
    """Yield (section, tokens, line) for each statement of the header and
    of the PINS section, and stop after the PINS section"""
    section = None
    pending = []
    start = 0
    for number, line in enumerate(handle, 1):
        stripped = line.split("#", 1)[0].strip()
        if not stripped:
            continue
        if not pending:
            start = number
        words = stripped.split()

        # Skip the sections before the pins
        if section in DEF_SKIPPED:
            if words == ["END", section]:
                section = None
            continue
        if section is None and not pending and words[0] in DEF_SKIPPED | {"PINS"}:
            section = words[0]
            continue
        if section is None and not pending and words[0] in DEF_AFTER_PINS:
            raise Unreadable(f"{path}:{number}: {words[0]} comes before any PINS section")

        # Stop after the pins
        if section == "PINS" and words == ["END", "PINS"]:
            if pending:
                raise Unreadable(f"{path}:{start}: a pin statement does not end before END PINS")
            return

        # Join a statement's lines
        pending.append(stripped)
        if stripped.endswith(";"):
            yield section, " ".join(pending).replace(";", " ;").replace("(", " ( ").replace(")", " ) ").split(), start
            pending = []
    raise Unreadable(f"{path}: no PINS section was found")


def point_of(tokens, index, where):
    """Integer point that opens at index, and the index after it"""
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise Unreadable(f"{where}: a point was expected at '{' '.join(tokens[index:index + 4])}'")
    try:
        return (int(tokens[index + 1]), int(tokens[index + 2])), index + 4
    except ValueError:
        raise Unreadable(f"{where}: the point '{' '.join(tokens[index:index + 4])}' is not in whole units")


def box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def polygon(points):
    """Points of a polygon from its least point, in the order that comes first"""
    orders = []
    for order in (list(points), list(reversed(points))):
        start = order.index(min(order))
        orders.append(tuple(order[start:] + order[:start]))
    return min(orders)


def def_pin(tokens, where):
    """Name, direction, use and shapes of one DEF pin, its shapes placed"""
    name = tokens[1]
    direction = "INPUT"
    use = "SIGNAL"
    ports = []
    index = 2
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Unreadable(f"{where}: pin {name}: '{tokens[index]}' stands where a '+' statement was expected")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "DIRECTION":
            direction = tokens[index]
            index += 1
        elif keyword == "USE":
            use = tokens[index]
            index += 1
        elif keyword == "PORT":
            ports.append({"shapes": [], "place": None})
        elif keyword in ("LAYER", "POLYGON"):
            if not ports:
                ports.append({"shapes": [], "place": None})
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points = []
            while tokens[index] == "(":
                point, index = point_of(tokens, index, where)
                points.append(point)
            if (keyword == "LAYER" and len(points) != 2) or (keyword == "POLYGON" and len(points) < 3):
                raise Unreadable(f"{where}: pin {name}: {keyword} {layer} has {len(points)} points")
            ports[-1]["shapes"].append((keyword, layer, tuple(points)))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if not ports:
                ports.append({"shapes": [], "place": None})
            point, index = point_of(tokens, index, where)
            orientation = tokens[index]
            if orientation not in ORIENTATIONS:
                raise Unreadable(f"{where}: pin {name}: unknown orientation {orientation}")
            ports[-1]["place"] = (point, orientation)
            index += 1
        elif keyword == "VIA":
            raise Unreadable(f"{where}: pin {name} has a via shape, which this check does not compare")
        elif keyword in DEF_PIN_IGNORED or keyword.startswith("ANTENNA"):
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                index += 1
        else:
            raise Unreadable(f"{where}: pin {name}: unknown statement '+ {keyword}'")

    # Place each port's shapes
    shapes = collections.Counter()
    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise Unreadable(f"{where}: pin {name} has shapes but no place")
        for kind, layer, points in port["shapes"]:
            (origin_x, origin_y), orientation = port["place"]
            placed = [ORIENTATIONS[orientation](x, y) for x, y in points]
            placed = [(x + origin_x, y + origin_y) for x, y in placed]
            shapes[(layer, "RECT", box(placed)) if kind == "LAYER" else (layer, "POLYGON", polygon(placed))] += 1
    return name, direction, use, shapes


def read_def(path):
    layout = {"design": None, "units": None, "die": None, "pins": {}}
    with open_text(path) as handle:
        for section, tokens, number in def_statements(handle, path):
            where = f"{path}:{number}"
            if section is None:
                if tokens[0] == "DESIGN":
                    layout["design"] = tokens[1]
                elif tokens[0] == "UNITS":
                    layout["units"] = int(tokens[3])
                elif tokens[0] == "DIEAREA":
                    points = []
                    index = 1
                    while tokens[index] == "(":
                        point, index = point_of(tokens, index, where)
                        points.append(point)
                    outline = box(points)
                    corners = {(outline[0], outline[1]), (outline[0], outline[3]), (outline[2], outline[1]),
                               (outline[2], outline[3])}
                    if len(points) not in (2, 4) or (len(points) == 4 and set(points) != corners):
                        raise Unreadable(f"{where}: the die area is no rectangle, which a macro size can't give")
                    layout["die"] = outline
            elif tokens[0] == "-":
                try:
                    name, direction, use, shapes = def_pin(tokens, where)
                except IndexError:
                    raise Unreadable(f"{where}: a pin statement ends early")
                if name in layout["pins"]:
                    raise Unreadable(f"{where}: pin {name} is given twice")
                layout["pins"][name] = (direction, use, shapes)
            else:
                raise Unreadable(f"{where}: '{tokens[0]}' in the PINS section is no pin")
    for key in ("design", "units", "die"):
        if layout[key] is None:
            raise Unreadable(f"{path}: no {key.upper() if key != 'die' else 'DIEAREA'} before the PINS section")
    return layout


def lef_statements(handle, path):
    """Yield (tokens, line) for each statement; MACRO, PIN, PORT, OBS and END
    lines end without a semicolon"""
    pending = []
    start = 0
    for number, line in enumerate(handle, 1):
        stripped = line.split("#", 1)[0].strip()
        if not stripped:
            continue
        if not pending:
            start = number
        words = stripped.split()
        if not pending and (words[0] in ("MACRO", "PIN", "END") or words in (["PORT"], ["OBS"], ["UNITS"])):
            yield words, number
            continue
        pending.extend(stripped.replace(";", " ; ").split())
        if pending[-1] == ";":
            yield pending[:-1], start
            pending = []
    if pending:
        raise Unreadable(f"{path}:{start}: the file ends inside a statement")


def lef_number(text, units, where):
    """A LEF length in microns as database units of the DEF"""
    try:
        value = decimal.Decimal(text) * units
    except decimal.InvalidOperation:
        raise Unreadable(f"{where}: '{text}' is no number")
    if value != value.to_integral_value():
        raise Unreadable(f"{where}: {text} um is off the grid of {units} units a micron")
    return int(value)


def read_lef(path, units):
    """The macro of a LEF file, its lengths in database units of the DEF"""
    macros = {}
    macro = None
    pin = None
    port = None
    layer = None
    block = None
    with open_text(path) as handle:
        for tokens, number in lef_statements(handle, path):
            where = f"{path}:{number}"
            keyword = tokens[0]
            if len(tokens) < {"MACRO": 2, "PIN": 2, "DIRECTION": 2, "USE": 2, "LAYER": 2, "ORIGIN": 3}.get(keyword, 1):
                raise Unreadable(f"{where}: '{' '.join(tokens)}' ends early")

            # Skip the units and the blockages
            if block == "UNITS":
                if tokens == ["END", "UNITS"]:
                    block = None
                continue
            if block == "OBS":
                if tokens == ["END"]:
                    block = None
                continue

            # Read the header
            if macro is None:
                if keyword == "UNITS":
                    block = "UNITS"
                elif keyword == "MACRO":
                    macro = {"name": tokens[1], "origin": (0, 0), "size": None, "pins": {}}
                elif tokens == ["END", "LIBRARY"]:
                    break
                elif keyword not in LEF_HEADER_IGNORED:
                    raise Unreadable(f"{where}: unknown statement '{keyword}' outside a macro")
                continue

            # Read a port's shapes
            if port is not None:
                if tokens == ["END"]:
                    port = None
                elif keyword == "LAYER":
                    layer = tokens[1]
                elif keyword in ("RECT", "POLYGON"):
                    if layer is None:
                        raise Unreadable(f"{where}: a shape of pin {pin['name']} has no layer")
                    values = [value for value in tokens[1:] if value != "MASK"]
                    if tokens[1:2] == ["MASK"]:
                        values = values[1:]
                    enough = len(values) >= 6 and len(values) % 2 == 0
                    if (keyword == "RECT" and len(values) != 4) or (keyword == "POLYGON" and not enough):
                        raise Unreadable(f"{where}: {keyword} of pin {pin['name']} has {len(values)} numbers")
                    numbers = [lef_number(value, units, where) for value in values]
                    points = [(numbers[index] + macro["origin"][0], numbers[index + 1] + macro["origin"][1])
                              for index in range(0, len(numbers), 2)]
                    shape = (layer, "RECT", box(points)) if keyword == "RECT" else (layer, "POLYGON", polygon(points))
                    pin["shapes"][shape] += 1
                elif keyword in ("WIDTH", "CLASS"):
                    pass
                else:
                    raise Unreadable(f"{where}: '{keyword}' in a port of pin {pin['name']} is not compared")
                continue

            # Read a pin
            if pin is not None:
                if keyword == "END":
                    if tokens[1:] != [pin["name"]]:
                        raise Unreadable(f"{where}: pin {pin['name']} ends as '{' '.join(tokens[1:])}'")
                    if pin["name"] in macro["pins"]:
                        raise Unreadable(f"{where}: pin {pin['name']} is given twice")
                    macro["pins"][pin["name"]] = pin
                    pin = None
                elif keyword == "DIRECTION":
                    pin["direction"] = tokens[1]
                elif keyword == "USE":
                    pin["use"] = tokens[1]
                elif keyword == "PORT":
                    port = True
                    layer = None
                elif keyword in LEF_PIN_IGNORED or keyword.startswith("ANTENNA"):
                    pass
                else:
                    raise Unreadable(f"{where}: unknown statement '{keyword}' in pin {pin['name']}")
                continue

            # Read the macro
            if keyword == "PIN":
                pin = {"name": tokens[1], "direction": "INPUT", "use": "SIGNAL", "shapes": collections.Counter()}
            elif keyword == "OBS":
                block = "OBS"
            elif keyword == "ORIGIN":
                if macro["pins"]:
                    raise Unreadable(f"{where}: ORIGIN after the first pin")
                macro["origin"] = (lef_number(tokens[1], units, where), lef_number(tokens[2], units, where))
            elif keyword == "SIZE":
                if len(tokens) != 4 or tokens[2] != "BY":
                    raise Unreadable(f"{where}: SIZE is not 'SIZE width BY height'")
                macro["size"] = (lef_number(tokens[1], units, where), lef_number(tokens[3], units, where))
            elif keyword == "END":
                if tokens[1:] != [macro["name"]]:
                    raise Unreadable(f"{where}: macro {macro['name']} ends as '{' '.join(tokens[1:])}'")
                macros[macro["name"]] = macro
                macro = None
            elif keyword not in LEF_MACRO_IGNORED:
                raise Unreadable(f"{where}: unknown statement '{keyword}' in macro {macro['name']}")
    if macro is not None or pin is not None or port is not None:
        raise Unreadable(f"{path}: the file ends inside a macro")
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, where a partition's abstract has one")
    found = next(iter(macros.values()))
    if found["size"] is None:
        raise Unreadable(f"{path}: macro {found['name']} has no SIZE")
    return found


def microns(values, units):
    return " ".join(f"{value / units:g}" for value in values)


def shape_text(shape, units):
    layer, kind, points = shape
    if kind == "RECT":
        return f"{layer} RECT {microns(points, units)}"
    return f"{layer} POLYGON {' '.join(microns(point, units) for point in points)}"


def compare_outline(lef, layout):
    units = layout["units"]
    x1, y1, x2, y2 = layout["die"]

    # Check the name and size
    lines = []
    if lef["name"] != layout["design"]:
        lines.append(f"  name: LEF {lef['name']}, DEF {layout['design']}")
    if lef["size"] != (x2 - x1, y2 - y1):
        lines.append(f"  size: LEF {microns(lef['size'], units)} um, DEF die {microns((x2 - x1, y2 - y1), units)} um")

    # Check the origin
    # The origin puts the die's lower left corner at the macro's placement point.
    if lef["origin"] != (-x1, -y1):
        lines.append(f"  origin: LEF {microns(lef['origin'], units)} um, DEF die from {microns((x1, y1), units)} um")
    summary = f"macro {lef['name']}, size {microns(lef['size'], units)} um, die {microns(layout['die'], units)} um"
    return summary, lines


def compare_pins(lef, layout):
    units = layout["units"]
    x1, y1 = layout["die"][:2]

    # Find missing and extra pins
    names_lef, names_def = set(lef["pins"]), set(layout["pins"])
    lines = []
    for label, only in (("only in the LEF", names_lef - names_def), ("only in the DEF", names_def - names_lef)):
        if only:
            lines.append(f"  {len(only)} pins {label}: {', '.join(sorted(only)[:SHOWN])}")
    differing = []
    shapes = 0
    for name in sorted(names_lef & names_def):
        pin = lef["pins"][name]
        direction, use, placed = layout["pins"][name]

        # Move the DEF's shapes to the die's corner
        expected = collections.Counter()
        for (layer, kind, points), count in placed.items():
            if kind == "RECT":
                moved = (points[0] - x1, points[1] - y1, points[2] - x1, points[3] - y1)
            else:
                moved = polygon([(x - x1, y - y1) for x, y in points])
            expected[(layer, kind, moved)] += count
        shapes += sum(expected.values())

        # Compare direction, use and shapes
        text = []
        if pin["direction"] != direction:
            text.append(f"direction LEF {pin['direction']}, DEF {direction}")
        if pin["use"] != use:
            text.append(f"use LEF {pin['use']}, DEF {use}")
        if pin["shapes"] != expected:
            only_lef = pin["shapes"] - expected
            only_def = expected - pin["shapes"]
            text.append(f"{sum(pin['shapes'].values())} shapes in the LEF, {sum(expected.values())} in the DEF")
            for label, only in (("LEF", only_lef), ("DEF", only_def)):
                for shape in sorted(only.elements())[:2]:
                    text.append(f"only in the {label} {shape_text(shape, units)}")
        if text:
            differing.append(f"  {name}: {', '.join(text)}")
    lines.extend(differing[:SHOWN])
    if len(differing) > SHOWN:
        lines.append(f"  and {len(differing) - SHOWN} more pins that differ")
    summary = f"{len(names_def)} pins in the DEF, {len(names_lef)} in the LEF, {shapes} shapes"
    return summary, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="label of the partition, such as are_slice")
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--def", dest="layout", required=True, help="the routed layout as DEF")
    parser.add_argument("--database", help="the routed database, which the DEF must not be older than")
    arguments = parser.parse_args()

    # Read both files
    label = f"lef {arguments.name}"
    print(f"{label}: LEF {arguments.lef}", flush=True)
    print(f"{label}: DEF {arguments.layout}", flush=True)
    try:
        if arguments.database:
            for path in (arguments.database, arguments.layout):
                if not os.path.exists(path):
                    raise Unreadable(f"{path}: no such file")
            if os.path.getmtime(arguments.layout) < os.path.getmtime(arguments.database):
                raise Unreadable(f"{arguments.layout} is older than {arguments.database}, so it may not show it")
        layout = read_def(arguments.layout)
        lef = read_lef(arguments.lef, layout["units"])
        results = [("outline", compare_outline(lef, layout)), ("pins", compare_pins(lef, layout))]
    except Unreadable as error:
        print(f"{label}: cannot compare, {error}")
        return 2

    # Report each class
    # The abstract writes microns with as many decimals as the database has
    # units a micron, so shapes must match to the unit, with no tolerance.
    print(f"{label}: shapes must match exactly, to 1 of {layout['units']} database units a micron")
    differing = []
    for name, (summary, lines) in results:
        print(f"{label}: {name} {'differs' if lines else 'same'}, {summary}")
        for line in lines:
            print(line)
        if lines:
            differing.append(name)
    if differing:
        print(f"{label}: FAIL, {' and '.join(differing)} differ from the routed layout")
        return 1
    print(f"{label}: PASS, outline and pins match the routed layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
