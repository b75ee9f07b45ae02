#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import os
import re
import sys
import tkinter

MICRONS = 1000
GRID_TOLERANCE = 1e-6

# Edges that the specification gives each group of ports
PIN_SIDES = {
    "are_slice": [
        (r"^d2d[0-3]_(data|valid)\b", "south"),
        (r"^sum_data\b", "north"),
    ],
    "are_requant": [
        (r"^sum[0-3]_data\b", "south"),
        (r"^egr_", "west"),
        (r"^mem_", "east"),
    ],
    "are_top": [
        (r"^d2d[0-3]_", "south"),
        (r"^ring_", "north"),
        (r"^mem_", "east"),
        (r"^(core_clk|core_rst_n|scan_)", "west"),
    ],
}

# Routing layers of the specification: partitions to M6, the top to M7
TOP_LAYER = {"are_slice": "M6", "are_requant": "M6", "are_top": "M7"}
TOP_SUPPLY_LAYER = {"are_slice": "M6", "are_requant": "M6", "are_top": "M9"}
UTILIZATION_TARGET = {"are_slice": 53.0, "are_requant": 51.0}
UTILIZATION_ALLOWANCE = 2.0
ALLOWED_ORIENTATIONS = {"N", "FN"}  # R0 and MY in DEF terms


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else 0


def read_settings(path):
    interpreter = tkinter.Tcl()
    interpreter.eval(f"source {{{path}}}")
    return interpreter


def tcl_list(interpreter, name):
    return interpreter.splitlist(interpreter.getvar(name))


def tcl_floats(interpreter, name):
    return [float(value) for value in tcl_list(interpreter, name)]


def read_lef_sizes(paths, inputs=None):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    pin = None
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "CLASS" and pin is None:
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif name and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
                elif name and pin and inputs is not None and words[:2] == ["DIRECTION", "INPUT"]:
                    inputs.setdefault(name, set()).add(pin)
    return sizes, classes


def statements(text):
    """Split a DEF section into statements that start with '-'."""
    for chunk in text.split(";"):
        chunk = chunk.strip()
        if chunk:
            yield chunk


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [],
              "special_layers": set()}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else MICRONS
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / scale for value in die.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, count_x, count_y, step_x / scale, step_y / scale))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for item in statements(section("COMPONENTS")):
        words = item.split()
        if words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        location = None
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        design["components"][words[1]] = {"master": words[2], "place": location,
                                          "status": place.group(1) if place else None}

    for item in statements(section("PINS")):
        words = item.split()
        if words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+ (PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        use = re.search(r"\+ USE (\S+)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        entry = design["pins"].setdefault(name, {"use": use.group(1) if use else "SIGNAL", "shapes": [],
                                                 "direction": direction.group(1) if direction else ""})
        if layer and place:
            x = int(place.group(2)) / scale
            y = int(place.group(3)) / scale
            entry["shapes"].append((layer.group(1), x, y))

    for item in statements(section("NETS")):
        words = item.split()
        if words[0] != "-":
            continue
        name = words[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)
        design["nets"][name] = [(instance, pin) for instance, pin in connections]

    for item in statements(section("SPECIALNETS")):
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(M\d+)", item):
            design["special_layers"].add(layer)

    for item in statements(section("BLOCKAGES")):
        layer = re.search(r"LAYER (\S+)", item)
        kind = layer.group(1) if layer else "PLACEMENT"
        for box in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            design["blockages"].append((kind, [int(value) / scale for value in box.groups()]))
    return design


def cell_box(component, sizes):
    x, y, orient = component["place"]
    width, height = sizes[component["master"]]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second, margin=1e-6):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin and
            first[1] < second[3] - margin and second[1] < first[3] - margin)


def on_grid(value, grid):
    steps = value / grid
    return abs(steps - round(steps)) < GRID_TOLERANCE


def pin_side(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_utilization(report, level, macros_def, sizes, classes, row_height):
    design = read_def(macros_def)
    row_area = sum(count_x * step_x * row_height * count_y for _, _, count_x, count_y, step_x, _ in design["rows"])
    cell_area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if classes.get(master) == "CORE":
            width, height = sizes[master]
            cell_area += width * height
    utilization = 100.0 * cell_area / row_area
    target = UTILIZATION_TARGET[level]
    report.check("start utilization", utilization <= target + UTILIZATION_ALLOWANCE,
                 f"{utilization:.1f}% of {row_area:.0f} um2 of rows, target {target:.0f}%")


def check_partition_floorplan(report, settings):
    grid = float(settings.getvar("grid_um"))
    partitions = settings.getvar("partitions")
    boxes = {}
    for name, value in zip(*[iter(settings.splitlist(partitions))] * 2):
        x, y, master = settings.splitlist(value)
        x, y = float(x), float(y)
        report.check(f"origin {name}", on_grid(x, grid) and on_grid(y, grid),
                     f"({x}, {y}) on the {grid} um grid")
        size_name = "slice_size" if master == "are_slice" else "requant_size"
        width, height = tcl_floats(settings, size_name)
        boxes[name] = (x, y, x + width, y + height)
    column = tcl_floats(settings, "top_column")
    boxes["top column"] = (column[0], column[1], column[0] + column[2], column[1] + column[3])

    # Channels between neighbours facing each other
    limit = float(settings.getvar("max_channel"))
    widest = 0.0
    names = sorted(boxes)
    for first in names:
        for second in names:
            a, b = boxes[first], boxes[second]
            if b[0] >= a[2] and min(a[3], b[3]) > max(a[1], b[1]):
                between = [c for n, c in boxes.items() if n not in (first, second)
                           and c[0] < b[0] and c[2] > a[2] and min(c[3], a[3], b[3]) > max(c[1], a[1], b[1])]
                if not between:
                    widest = max(widest, b[0] - a[2])
            if b[1] >= a[3] and min(a[2], b[2]) > max(a[0], b[0]):
                between = [c for n, c in boxes.items() if n not in (first, second)
                           and c[1] < b[1] and c[3] > a[3] and min(c[2], a[2], b[2]) > max(c[0], a[0], b[0])]
                if not between:
                    widest = max(widest, b[1] - a[3])
    report.check("channels", widest <= limit, f"widest {widest:.3f} um, at most {limit} um")


def check_macros(report, design, sizes, classes, settings):
    halo_x, halo_y = tcl_floats(settings, "macro_halo")
    macros = {name: c for name, c in design["components"].items() if classes.get(c["master"]) == "BLOCK"}
    bad = [f"{name} {c['place'][2] if c['place'] else 'unplaced'}" for name, c in macros.items()
           if not c["place"] or c["place"][2] not in ALLOWED_ORIENTATIONS]
    report.check("macro orientation", not bad, f"{len(macros)} macros in R0 or MY" if not bad else ", ".join(bad))
    unfixed = [name for name, c in macros.items() if c["status"] not in ("FIXED", "FIRM", "COVER")]
    report.check("macros fixed", not unfixed, f"{len(macros)} fixed" if not unfixed else ", ".join(unfixed))

    # No cell inside a macro's keep-out
    keepouts = []
    for name, component in macros.items():
        box = cell_box(component, sizes)
        keepouts.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    intruders = []
    for name, component in design["components"].items():
        if classes.get(component["master"], "").startswith("CORE") and component["place"]:
            box = cell_box(component, sizes)
            for macro, keepout in keepouts:
                if overlaps(box, keepout):
                    intruders.append(f"{name} in {macro}")
    report.check("keep-outs", not intruders,
                 f"no cell within {halo_x} x {halo_y} um of a macro" if not intruders
                 else f"{len(intruders)} cells, first {intruders[0]}")

    # Narrow channels between macros carry placement blockages
    min_row = float(settings.getvar("channel_block_width"))
    placement_blocks = [box for kind, box in design["blockages"] if kind == "PLACEMENT"]
    open_channels = []
    boxes = {name: cell_box(c, sizes) for name, c in macros.items()}
    for name, box in boxes.items():
        east = [(other[0], other_name) for other_name, other in boxes.items()
                if other[0] >= box[2] and min(box[3], other[3]) > max(box[1], other[1])]
        if not east:
            continue
        edge, neighbour = min(east)
        other = boxes[neighbour]
        if edge - box[2] < min_row:
            channel = (box[2], max(box[1], other[1]), edge, min(box[3], other[3]))
            covered = any(b[0] <= channel[0] + 0.001 and b[2] >= channel[2] - 0.001 and
                          b[1] <= channel[1] + 0.001 and b[3] >= channel[3] - 0.001 for b in placement_blocks)
            if not covered:
                open_channels.append(f"{name} to {neighbour}")
    report.check("macro channels", not open_channels,
                 "every channel under the least row width is blocked" if not open_channels
                 else ", ".join(open_channels))


def check_pins(report, level, design):
    die = design["die"]
    wrong = []
    counted = 0
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            unplaced.append(name)
            continue
        layer, x, y = pin["shapes"][0]
        for pattern, side in PIN_SIDES[level]:
            if re.search(pattern, name):
                counted += 1
                actual = pin_side(x, y, die)
                if actual != side:
                    wrong.append(f"{name} on {actual}, not {side}")
    report.check("pins placed", not unplaced, f"{len(design['pins'])} pins" if not unplaced
                 else f"{len(unplaced)} unplaced, first {unplaced[0]}")
    report.check("pin sides", not wrong, f"{counted} pins on their edges" if not wrong
                 else f"{len(wrong)} wrong, first {wrong[0]}")


def check_layers(report, level, design, settings):
    top = TOP_LAYER[level]
    route_layers = tcl_list(settings, "route_layers")
    report.check("routing layers", route_layers[-1] == top,
                 f"signal routing {route_layers[0]} to {route_layers[-1]}, at most {top}")
    high = sorted({shape[0] for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                   for shape in pin["shapes"] if layer_number(shape[0]) > layer_number(top)})
    report.check("pin layers", not high, f"signal pins at or under {top}" if not high else ", ".join(high))
    supply_top = TOP_SUPPLY_LAYER[level]
    high = sorted(layer for layer in design["special_layers"] if layer_number(layer) > layer_number(supply_top))
    report.check("supply layers", not high, f"supply wires at or under {supply_top}" if not high
                 else ", ".join(high))

    # One M6 track in three blocked over the whole die
    layer = settings.getvar("reserved_layer")
    offset = float(settings.getvar("reserved_offset"))
    period = float(settings.getvar("reserved_period"))
    die = design["die"]
    blocked = sorted(round((box[1] + box[3]) / 2, 3) for kind, box in design["blockages"]
                     if kind == layer and box[0] <= die[0] + 0.001 and box[2] >= die[2] - 0.001)
    expected = []
    centre = offset
    while centre + 0.016 < die[3]:
        expected.append(round(centre, 3))
        centre += period
    missing = sorted(set(expected) - set(blocked))
    report.check("reserved tracks", not missing,
                 f"{len(expected)} {layer} tracks blocked from {expected[0]} every {period} um" if not missing
                 else f"{len(missing)} not blocked, first at {missing[0]} um")


def trace_clock(design, drivers, instance, limit=16):
    """Follow a flop's clock pin back through buffers and gates to a port."""
    pin = "CLK"
    for _ in range(limit):
        net = drivers["pin_net"].get((instance, pin))
        if net is None:
            return None
        source = drivers["driver"].get(net)
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        instance = source[0]
        pins = drivers["pins"].get(instance, set())
        pin = "CLK" if "CLK" in pins else "A"
    return None


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain "):
                _, index, clock, scan_in, scan_out, count = line.split()
                chains.append({"index": int(index), "clock": clock, "in": scan_in, "out": scan_out,
                               "count": int(count), "flops": []})
            else:
                chains[-1]["flops"].append(line.strip())
    return chains


def check_scan(report, design, chains, settings, classes):
    # Connectivity tables from the DEF
    pin_net = {}
    pins = {}
    driver = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            pins.setdefault(instance, set()).add(pin)
            if instance == "PIN":
                port = pin.replace("\\", "")
                if design["pins"].get(port, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", port)
            elif pin in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                driver[net] = (instance, pin)
    tables = {"pin_net": pin_net, "pins": pins, "driver": driver}

    limit = int(settings.getvar("scan_max_flops"))
    sync_patterns = tcl_list(settings, "sync_first_stage")
    prefix = settings.getvar("spare_prefix")
    scan_flops = {name for name, c in design["components"].items()
                  if c["master"].startswith("SDFH") and not name.startswith(prefix)}
    listed = [flop for chain in chains for flop in chain["flops"]]
    report.check("scan flops chained", set(listed) == scan_flops and len(listed) == len(set(listed)),
                 f"{len(listed)} of {len(scan_flops)} scan flops, each once, spares aside")
    longest = max((chain["count"] for chain in chains), default=0)
    report.check("chain length", longest <= limit and all(c["count"] == len(c["flops"]) for c in chains),
                 f"{len(chains)} chains, longest {longest} flops, at most {limit}")

    # Repairs may buffer a link, with buffers or pairs of inverters, so each
    # link is followed back through both; an odd count of inverters breaks it
    def source_of(net):
        inverted = False
        for _ in range(16):
            origin = driver.get(net)
            if origin is None or origin[0] == "PIN":
                return None if inverted else origin
            master = design["components"].get(origin[0], {}).get("master", "")
            if master.startswith("INV"):
                inverted = not inverted
            elif not master.startswith(("BUF", "HB")):
                return None if inverted else origin
            net = pin_net.get((origin[0], "A"))
        return None

    mixed = []
    broken = []
    ends = []
    for chain in chains:
        roots = {trace_clock(design, tables, flop) for flop in chain["flops"]}
        if roots != {chain["clock"]}:
            mixed.append(f"chain {chain['index']}: {sorted(str(root) for root in roots)}")
        previous = ("PIN", chain["in"])
        for flop in chain["flops"]:
            if source_of(pin_net.get((flop, "SI"))) != previous:
                broken.append(f"chain {chain['index']} at {flop}")
                break
            previous = (flop, "QN")
        if source_of(pin_net.get(("PIN", chain["out"]))) != previous:
            broken.append(f"chain {chain['index']} at {chain['out']}")
        last = chain["flops"][-1].replace("\\", "")
        if any(re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), last)
               for pattern in sync_patterns):
            ends.append(f"chain {chain['index']} ends on {last}")
    report.check("one domain a chain", not mixed, "every chain on one clock" if not mixed else "; ".join(mixed))
    report.check("chain links", not broken, "every chain runs scan_in to scan_out" if not broken
                 else "; ".join(broken[:3]))
    report.check("chain ends", not ends, "no chain ends on a synchroniser's first stage" if not ends
                 else "; ".join(ends))


def spare_plan(settings):
    """Cells that the plan puts in each group, by kind and master, and the pins tied high."""
    kinds = {"tielo": (settings.getvar("spare_tie_low"), set()),
             "tiehi": (settings.getvar("spare_tie_high"), set())}
    cells = []
    for kind, master, count, high in zip(*[iter(tcl_list(settings, "spare_cells"))] * 4):
        for index in range(int(count)):
            cells.append((f"{kind}_{index}", master, set(settings.splitlist(high))))
    cells += [(kind, master, high) for kind, (master, high) in kinds.items()]
    groups = []
    for unit, count in zip(*[iter(tcl_list(settings, "spare_groups"))] * 2):
        label = unit.replace("u_", "").replace("_", "") if unit else "any"
        groups += [f"{label}{index}" for index in range(int(count))]
    return groups, cells


def check_spares(report, design, chains, settings, sizes, classes, inputs):
    prefix = settings.getvar("spare_prefix")
    groups, cells = spare_plan(settings)
    spares = {name: c for name, c in design["components"].items() if name.startswith(prefix)}
    expected = {f"{prefix}{group}_{kind}": master for group in groups for kind, master, _ in cells}
    missing = sorted(set(expected) - set(spares))
    extra = sorted(set(spares) - set(expected))
    wrong = sorted(name for name in set(spares) & set(expected) if spares[name]["master"] != expected[name])
    problems = [f"{len(missing)} missing, first {missing[0]}" if missing else "",
                f"{len(extra)} not in the plan, first {extra[0]}" if extra else "",
                f"{len(wrong)} of another master, first {wrong[0]}" if wrong else ""]
    problems = [problem for problem in problems if problem]
    report.check("spare count", not problems,
                 f"{len(spares)} cells in {len(groups)} groups, as planned" if not problems else "; ".join(problems))
    if not spares:
        return

    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    tie_nets = {}
    for group in groups:
        for kind, pin in (("tielo", "L"), ("tiehi", "H")):
            net = pin_net.get((f"{prefix}{group}_{kind}", pin))
            if net is not None:
                tie_nets[net] = (group, kind)

    # Every input on the tie of its group that the plan gives it
    floating = []
    untied = []
    clocked = []
    for group in groups:
        for kind, master, high in cells:
            name = f"{prefix}{group}_{kind}"
            if name not in spares or kind in ("tielo", "tiehi"):
                continue
            if not inputs.get(master):
                untied.append(f"{name}, whose {master} has no input pin in the LEF")
            for pin in sorted(inputs.get(master, set())):
                net = pin_net.get((name, pin))
                tie = "tiehi" if pin in high else "tielo"
                if net is None:
                    floating.append(f"{name}/{pin}")
                elif tie_nets.get(net) != (group, tie):
                    (clocked if pin == "CLK" else untied).append(f"{name}/{pin} on {net}")
    report.check("spare flops unclocked", not clocked,
                 "every spare clock pin on its group's tie" if not clocked
                 else f"{len(clocked)} clocked, first {clocked[0]}")
    report.check("spare inputs tied", not floating and not untied,
                 "every spare input on its group's tie" if not floating and not untied
                 else "; ".join(part for part in (
                     f"{len(floating)} floating, first {floating[0]}" if floating else "",
                     f"{len(untied)} off their tie, first {untied[0]}" if untied else "") if part))

    # No pin of a spare on a scan chain's nets
    chain_nets = set()
    for chain in chains or []:
        for port in (chain["in"], chain["out"]):
            chain_nets.add(pin_net.get(("PIN", port)))
        for flop in chain["flops"]:
            for pin in ("SI", "SE", "Q", "QN"):
                chain_nets.add(pin_net.get((flop, pin)))
    chain_nets.add(pin_net.get(("PIN", "scan_en")))
    chain_nets.discard(None)
    listed = {flop for chain in chains or [] for flop in chain["flops"]}
    chained = sorted(f"{name}/{pin}" for name in spares for pin in ("SI", "SE", "Q", "QN")
                     if pin_net.get((name, pin)) in chain_nets)
    chained += sorted(name for name in spares if name in listed)
    report.check("spares off the chains", chains is not None and not chained,
                 "no chain list" if chains is None else
                 f"no spare on the nets of {len(chains)} chains" if not chained
                 else f"{len(chained)} on a chain, first {chained[0]}")

    # No spare on a keep-out, a blockage or outside the logic area
    halo_x, halo_y = tcl_floats(settings, "macro_halo")
    keepouts = []
    for name, component in design["components"].items():
        if classes.get(component["master"]) == "BLOCK" and component["place"]:
            box = cell_box(component, sizes)
            keepouts.append((f"{name} keep-out", (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    keepouts += [("placement blockage", box) for kind, box in design["blockages"] if kind == "PLACEMENT"]
    area = tcl_floats(settings, "spare_area")
    misplaced = []
    for name, component in sorted(spares.items()):
        if not component["place"]:
            misplaced.append(f"{name} unplaced")
            continue
        box = cell_box(component, sizes)
        if box[0] < area[0] - 1e-6 or box[1] < area[1] - 1e-6 or box[2] > area[2] + 1e-6 or box[3] > area[3] + 1e-6:
            misplaced.append(f"{name} outside the logic area")
        misplaced += [f"{name} on {what}" for what, keepout in keepouts if overlaps(box, keepout)]
    report.check("spare places", not misplaced,
                 f"{len(spares)} spares clear of {len(keepouts)} keep-outs, inside the logic area" if not misplaced
                 else f"{len(misplaced)} misplaced, first {misplaced[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(PIN_SIDES))
    parser.add_argument("--build", default="build")
    parser.add_argument("--settings", help="settings file, default flow/settings/LEVEL.tcl")
    parser.add_argument("--def", dest="def_file", help="placed DEF, default BUILD/LEVEL/place.def")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    settings_path = arguments.settings or os.path.join(root, "flow", "settings", f"{arguments.level}.tcl")
    level_build = os.path.join(arguments.build, arguments.level)
    print(f"checking {arguments.level} in {level_build} against {settings_path}", flush=True)

    settings = read_settings(settings_path)
    settings.eval(f"source {{{os.path.join(root, 'flow', 'settings', 'spare_cells.tcl')}}}")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, f"{macro}.lef") for macro in tcl_list(settings, "macro_masters")]
    lefs += list(tcl_list(settings, "partition_views"))
    inputs = {}
    sizes, classes = read_lef_sizes(lefs, inputs)

    report = Report()
    check_partition_floorplan(report, settings)
    placed = arguments.def_file or os.path.join(level_build, "place.def")
    needed = [placed, os.path.join(level_build, "macros.def")]
    missing = [path for path in needed if not os.path.exists(path)]
    report.check("layout files", not missing, "placed and floorplan DEF found" if not missing
                 else "missing " + ", ".join(missing))
    if missing:
        return 1
    design = read_def(placed)
    if arguments.level in UTILIZATION_TARGET:
        check_utilization(report, arguments.level, os.path.join(level_build, "macros.def"), sizes, classes,
                          float(settings.getvar("row_height")))
    check_macros(report, design, sizes, classes, settings)
    check_pins(report, arguments.level, design)
    check_layers(report, arguments.level, design, settings)
    chains_path = os.path.join(level_build, "scan_chains.txt")
    chains = read_chains(chains_path) if os.path.exists(chains_path) else None
    if chains is None:
        report.check("scan chains", False, f"no chain list {chains_path}")
    else:
        check_scan(report, design, chains, settings, classes)
    check_spares(report, design, chains, settings, sizes, classes, inputs)

    print(f"{report.failures} checks failed" if report.failures else "all checks passed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
