"""Power breakdown of a signed-off level"""

import argparse
import collections
import json
import math
import os
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
PARTITION_MASTERS = {"are_slice", "are_requant"}
REGISTER_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ASYNC")

# Classes by name prefix
NAME_CLASSES = [
    (("TAP", "FILLER", "PHY_"), "physical"),
    (("hold",), "hold buffers"),
    (("sram_clkbuf",), "SRAM clock buffers"),
    (("clkbuf", "clkload"), "clock tree buffers"),
    (("clock_balance_",), "balance delay buffers"),
    (("load_slew", "max_length", "max_cap", "wire"), "electrical repair"),
    (("rebuffer", "split"), "setup repair buffers"),
    (("port_buf", "input", "output"), "port buffers"),
    # The counting script has no class for these, and counts them as
    # synthesized: remap cells are the logic that setup repair rebuilds, and
    # the scan buffers come from the flow's scan stitching.
    (("remap",), "setup repair logic"),
    (("scan_en_l", "scan_out_buf_"), "scan buffers"),
]

# Known pin directions
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
CELL_INPUTS = re.compile(r"^([A-E]\d?|CI|CLK|D|ENA|S|SE|SI|RESETN|SETN)$")
MACRO_OUTPUTS = {"rdata_out"}

TRACE_STEPS = 5000
SUM_TOLERANCE_MW = 1e-6
REPORT_TOLERANCE_MW = 1e-3
TOP_UNIT = "(top module)"
UNATTRIBUTED = "unattributed"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class InputError(Exception):
    pass


def say(text):
    print(f"power breakdown: {text}", flush=True)


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


# Power table

def read_power(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path} line {number}: {len(fields)} fields, expected {len(COLUMNS)}: "
                                 f"{line.rstrip()!r}")

            # Check the four figures
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path} line {number}: a power figure is not a number: {line.rstrip()!r}")
            if not all(math.isfinite(value) and value >= 0.0 for value in values):
                raise InputError(f"{path} line {number}: a power figure is negative or not finite: {line.rstrip()!r}")
            if not fields[0] or not fields[1]:
                raise InputError(f"{path} line {number}: no instance or cell name: {line.rstrip()!r}")
            rows.append((plain_name(fields[0]), fields[1], values))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


# Figures by kind

def read_figures(path):
    with open(path) as handle:
        report = json.load(handle)
    try:
        figures = report["checks"]["power"]["figures"]
    except (KeyError, TypeError):
        raise InputError(f"{path}: no checks -> power -> figures")
    values = {}
    for name in FIGURES:
        value = figures.get(name, {}).get("value") if isinstance(figures.get(name), dict) else None
        if not isinstance(value, (int, float)):
            raise InputError(f"{path}: figure {name} has no value")
        values[name] = float(value)
    return values


# Netlist connectivity

class Netlist:
    def __init__(self):
        self.masters = {}
        self.outputs = {}
        self.loads = collections.defaultdict(list)
        self.widths = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def read_tokens(path):
    with open(path) as handle:
        text = handle.read()

    # Drop comments
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def expand(tokens, position, netlist):
    """Bits of one connection, from tokens[position]; constants give None.
    Returns the bits and the position after the expression."""
    bits = []
    if tokens[position] == "{":
        position += 1
        while tokens[position] != "}":
            part, position = expand(tokens, position, netlist)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    token = tokens[position]
    position += 1

    # Read a constant
    if re.match(r"\d", token):
        width = int(token.split("'")[0]) if "'" in token else 1
        return [None] * width, position

    # Read a name and its select
    name = plain_name(token)
    if tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first > last else 1
            bits = [f"{name}[{index}]" for index in range(first, last + step, step)]
            return bits, position + 5
        return [f"{name}[{first}]"], position + 3
    if name in netlist.widths:
        first, last = netlist.widths[name]
        step = -1 if first > last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)], position
    return [name], position


def read_netlist(path):
    try:
        return parse_netlist(path, read_tokens(path))
    except IndexError:
        raise InputError(f"{path}: the netlist ends inside a statement")


def parse_netlist(path, tokens):
    netlist = Netlist()
    ended = False
    modules = 0
    position = 0
    while position < len(tokens):
        token = tokens[position]

        # Skip the module header
        if token == "module":
            modules += 1
            if modules > 1:
                raise InputError(f"{path}: more than one module; a flat netlist is expected")
            position = tokens.index(";", position) + 1
            continue
        if token == "endmodule":
            ended = True
            position += 1
            continue

        # Record declared widths
        if token in ("input", "output", "inout", "wire"):
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != "," and span:
                    netlist.widths[plain_name(tokens[position])] = span
                position += 1
            position += 1
            continue

        # Join assigned nets
        if token == "assign":
            left, position = expand(tokens, position + 1, netlist)
            if tokens[position] != "=":
                raise InputError(f"{path}: cannot read an assign statement near {tokens[position:position + 5]}")
            right, position = expand(tokens, position + 1, netlist)
            for target, source in zip(left, right):
                if target and source and netlist.net(target) != netlist.net(source):
                    netlist.aliases[netlist.net(target)] = netlist.net(source)
            position = tokens.index(";", position) + 1
            continue

        # Read one instance
        master = token
        name = plain_name(tokens[position + 1])
        if tokens[position + 2] != "(":
            raise InputError(f"{path}: cannot read the statement at {tokens[position:position + 5]}")
        position += 3
        pins = []
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise InputError(f"{path}: instance {name} connects by position, which is not read")
            pin = tokens[position + 1]
            position += 3
            bits = []
            if tokens[position] != ")":
                bits, position = expand(tokens, position, netlist)
            pins.append((pin, bits))
            position += 1
        if tokens[position + 1] != ";":
            raise InputError(f"{path}: instance {name} does not end with a semicolon")
        position += 2

        # Record outputs and loads
        netlist.masters[name] = master
        netlist.outputs[name] = []
        for pin, bits in pins:
            is_output = (pin in MACRO_OUTPUTS) if master.startswith("fakeregfile") else (pin in CELL_OUTPUTS)
            if master in PARTITION_MASTERS:
                is_output = False
            for bit in bits:
                if bit is None:
                    continue
                if is_output:
                    netlist.outputs[name].append(bit)
                else:
                    netlist.loads[bit].append(name)

        # Check standard cell pins
        if master not in PARTITION_MASTERS and not master.startswith("fakeregfile"):
            unknown = [pin for pin, _ in pins if pin not in CELL_OUTPUTS and not CELL_INPUTS.match(pin)]
            if unknown:
                raise InputError(f"{path}: instance {name} of {master} has pins of unknown direction {unknown}")
            if not any(pin in CELL_OUTPUTS for pin, _ in pins):
                raise InputError(f"{path}: instance {name} of {master} has no output pin")

    if not ended:
        raise InputError(f"{path}: no endmodule; the netlist is cut short")

    # Resolve assigned nets
    if netlist.aliases:
        loads = collections.defaultdict(list)
        for bit, names in netlist.loads.items():
            loads[netlist.net(bit)].extend(names)
        netlist.loads = loads
        for name in netlist.outputs:
            netlist.outputs[name] = [netlist.net(bit) for bit in netlist.outputs[name]]
    return netlist


# Classes

def name_class(name, master):
    if master in PARTITION_MASTERS:
        return "partition"
    if master.startswith("fakeregfile"):
        return "macros"
    for prefixes, kind in NAME_CLASSES:
        if name.startswith(prefixes):
            return kind
    if master.startswith("ICG") and re.search(r"\.u_(write|read)_gate\.", name):
        return "SRAM clock gates"
    if master.startswith("ICG"):
        return "clock gates"
    return "synthesized"


def is_register(master):
    return master.startswith(REGISTER_PREFIXES)


def is_anonymous(name):
    return name.startswith("_")


def unit_of(name):
    if "." not in name:
        return TOP_UNIT
    return re.sub(r"\[\d+\]", "[*]", name.split(".", 1)[0])


class Tracer:
    """Unit of an anonymous cell: that of the first named register that its
    output reaches, breadth first. A search that finds none names what it
    ended at: macro inputs, partition inputs, or else output ports and open
    nets."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.limited = 0

    def stop_kind(self, name):
        master = self.netlist.masters[name]
        if master in PARTITION_MASTERS:
            return "partitions"
        if master.startswith("fakeregfile"):
            return "macros"
        return None

    def named_register(self, name):
        master = self.netlist.masters[name]
        return (is_register(master) and not is_anonymous(name)
                and name_class(name, master) == "synthesized")

    def trace(self, start):
        if start in self.memo:
            return self.memo[start]
        queue = collections.deque([start])
        seen = {start}
        ends = set()
        result = None
        steps = 0
        while queue and result is None:
            name = queue.popleft()
            steps += 1
            if steps > TRACE_STEPS:
                self.limited += 1
                ends = {"step limit"}
                break
            for net in self.netlist.outputs[name]:
                for load in self.netlist.loads.get(net, ()):
                    if load in seen:
                        continue
                    seen.add(load)
                    if self.named_register(load):
                        result = unit_of(load)
                        break

                    # A cell traced before ends the search with its unit,
                    # which keeps the run short but is not always the
                    # nearest register.
                    if load in self.memo and not self.memo[load].startswith(UNATTRIBUTED):
                        result = self.memo[load]
                        break

                    # Stop at macros and partitions
                    kind = self.stop_kind(load)
                    if kind:
                        ends.add(kind)
                    else:
                        queue.append(load)
                if result is not None:
                    break

        # Label unattributed results
        if result is None:
            reason = next((kind for kind in ("step limit", "macros", "partitions") if kind in ends), "ports")
            result = f"{UNATTRIBUTED} ({reason})"
        self.memo[start] = result
        return result


def classify(rows, netlist):
    tracer = Tracer(netlist)
    classes = collections.OrderedDict()
    partitions = []
    for name, master, values in rows:
        kind = name_class(name, master)

        # Split synthesized cells by unit
        if kind == "synthesized":
            group = "registers" if is_register(master) else "logic"
            if is_anonymous(name):
                if name not in netlist.masters:
                    raise InputError(f"anonymous instance {name} is not in the netlist, so it cannot be traced")
                unit = tracer.trace(name)
            else:
                unit = unit_of(name)
            kind = f"{group} {unit}"
        if kind == "partition":
            partitions.append((name, master, values))

        # Add to the class
        entry = classes.setdefault(kind, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += values[index] * 1e3
    return classes, partitions, tracer.limited


# Partitions' own runs

def partition_power(signoff, level, master):
    # Revision B has a requantizer of its own and shares revision A's slice
    suffix = "_b" if level.endswith("_b") and master != "are_slice" else ""
    path = os.path.join(os.path.dirname(os.path.abspath(signoff)), master + suffix, "report.json")
    if not os.path.exists(path):
        raise InputError(f"no sign-off report {path} for partition master {master}")
    return read_figures(path)["power_mw"], path


# Report

def write_outputs(level, figures, classes, partitions, checks, out):
    lines = [f"power breakdown of {level}", "", "by kind (report.json)                    mW"]
    labels = [("total", "power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
              ("leakage", "leakage_power_mw"), ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
              ("combinational", "combinational_power_mw"), ("macros and partitions", "macro_power_mw")]
    for label, key in labels:
        lines.append(f"  {label:<34} {figures[key]:10.3f}")
    lines.append(f"  {'own logic (total - macros)':<34} {figures['power_mw'] - figures['macro_power_mw']:10.3f}")
    lines.append("")
    lines.extend(checks)
    lines.append("")

    # Sort classes by total
    header = f"{'class':<34} {'instances':>9} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}"
    lines.extend([header + "   (mW)", "-" * len(header)])
    ordered = sorted(classes.items(), key=lambda item: (-item[1][4], item[0]))
    for kind, (count, internal, switching, leakage, total) in ordered:
        if kind == "partition":
            continue
        lines.append(f"{kind:<34} {count:>9} {internal:10.4f} {switching:10.4f} {leakage:10.4f} {total:10.4f}")
    sums = [sum(entry[index] for entry in classes.values()) for index in range(5)]
    lines.append("-" * len(header))
    lines.append(f"{'all instances':<34} {sums[0]:>9} {sums[1]:10.4f} {sums[2]:10.4f} {sums[3]:10.4f} {sums[4]:10.4f}")

    # List partitions apart
    if partitions:
        lines.extend(["", "partitions, counted from their own runs"])
        for name, master, power, path in partitions:
            lines.append(f"  {name:<12} {master:<12} {power:10.3f} mW  {os.path.relpath(path)}")
    text = "\n".join(lines) + "\n"

    # Write text and table
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, f"{level}.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(out, f"{level}.tsv"), "w") as handle:
        handle.write("level\tsection\tname\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for label, key in labels:
            handle.write(f"{level}\tkind\t{label}\t\t\t\t\t{figures[key]:.6f}\n")
        handle.write(f"{level}\tkind\town logic\t\t\t\t\t{figures['power_mw'] - figures['macro_power_mw']:.6f}\n")
        for kind, (count, internal, switching, leakage, total) in ordered:
            if kind != "partition":
                handle.write(f"{level}\tclass\t{kind}\t{count}\t{internal:.6f}\t{switching:.6f}\t"
                             f"{leakage:.6f}\t{total:.6f}\n")
        for name, master, power, path in partitions:
            handle.write(f"{level}\tpartition\t{name} ({master})\t1\t\t\t\t{power:.6f}\n")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--out", required=True, help="folder for LEVEL.txt and LEVEL.tsv")
    arguments = parser.parse_args()
    signoff = arguments.signoff

    try:
        # Read the inputs
        power_path = os.path.join(signoff, "power", "instances.tsv")
        say(f"reading {power_path}")
        rows = read_power(power_path)
        say(f"{len(rows)} instances")
        figures = read_figures(os.path.join(signoff, "report.json"))
        netlist_path = os.path.join(signoff, "layout", "final.v")
        say(f"reading {netlist_path}")
        netlist = read_netlist(netlist_path)
        say(f"{len(netlist.masters)} instances and {len(netlist.loads)} loaded nets in the netlist")

        # Compare instance lists. The netlist leaves out taps and fillers,
        # so only this direction has to hold.
        table_names = {name for name, _, _ in rows}
        missing = [name for name in netlist.masters if name not in table_names]
        if missing:
            raise InputError(f"{len(missing)} netlist instances have no power line, for example {missing[:3]}")
        for name, master, _ in rows:
            if name in netlist.masters and netlist.masters[name] != master:
                raise InputError(f"instance {name} is {master} in the power table and "
                                 f"{netlist.masters[name]} in the netlist")

        # Classify and trace
        anonymous = sum(1 for name, master, _ in rows
                        if is_anonymous(name) and name_class(name, master) == "synthesized")
        say(f"classifying instances and tracing {anonymous} anonymous cells")
        classes, partition_rows, limited = classify(rows, netlist)
        partitions = []
        for name, master, _ in partition_rows:
            power, path = partition_power(signoff, arguments.level, master)
            partitions.append((name, master, power, path))
    except (InputError, OSError, ValueError, IndexError, json.JSONDecodeError) as error:
        print(f"power breakdown: error: {error}", file=sys.stderr)
        return 1

    # Check class sums
    checks = []
    failed = False
    table_total = sum(values[3] for _, _, values in rows) * 1e3
    class_total = sum(entry[4] for entry in classes.values())
    difference = class_total - table_total
    checks.append(f"instances.tsv total {table_total:.4f} mW, classes sum {class_total:.4f} mW, "
                  f"difference {difference:.3e} mW")
    if abs(difference) > SUM_TOLERANCE_MW:
        failed = True
        checks.append("  error: the classes do not add up to the table")
    parts = sum(abs(values[0] + values[1] + values[2] - values[3]) for _, _, values in rows) * 1e3
    checks.append(f"lines whose three parts miss their total: {parts:.3e} mW in all")

    # Check own logic. The report's macro figure holds the partitions' own
    # runs and the macro power that sign-off adds, besides the table's macros.
    macro_table = classes.get("macros", [0, 0.0, 0.0, 0.0, 0.0])[4]
    own_table = table_total - macro_table - classes.get("partition", [0, 0.0, 0.0, 0.0, 0.0])[4]
    own_report = figures["power_mw"] - figures["macro_power_mw"]
    checks.append(f"own logic: report {own_report:.4f} mW, instances.tsv without macros and partitions "
                  f"{own_table:.4f} mW, difference {own_table - own_report:.3e} mW")
    if abs(own_table - own_report) > REPORT_TOLERANCE_MW:
        failed = True
        checks.append("  error: own logic differs from the report")
    partition_total = sum(power for _, _, power, _ in partitions)
    outside = figures["macro_power_mw"] - macro_table - partition_total
    checks.append(f"macros: report {figures['macro_power_mw']:.4f} mW = instances.tsv macros {macro_table:.4f}"
                  f" + partitions' own runs {partition_total:.4f} + {outside:.4f} not in instances.tsv")
    unattributed = sum(entry[4] for kind, entry in classes.items() if UNATTRIBUTED in kind)
    checks.append(f"unattributed synthesized cells: {unattributed:.4f} mW, "
                  f"{100 * unattributed / own_table if own_table else 0.0:.1f}% of own logic; "
                  f"{limited} traces stopped at {TRACE_STEPS} steps")

    # Write and show the table
    text = write_outputs(arguments.level, figures, classes, partitions, checks, arguments.out)
    print(text, end="", flush=True)
    say(f"wrote {os.path.join(arguments.out, arguments.level)}.txt and .tsv")
    if failed:
        print("power breakdown: error: a check failed, see above", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
