#!/usr/bin/env python3
"""Targets outside sign-off."""

import argparse
import csv
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Bounds of the requirements, revision A
SLVT_SHARE_PCT = 35.0
START_UTILIZATION_PCT = {"are_slice": 53.0, "are_requant": 51.0}
UTILIZATION_BAND = 2.0
CHANNEL_UM = 12.0
LATENCY_CYCLES = 14
THROUGHPUT_PCT = 99.5
IR_SHARE_PCT = {"are_top": 2.0, "are_slice": 1.0, "are_requant": 1.0}
IR_PATH_PCT = 3.0

LEVELS = ["are_slice", "are_requant", "are_top"]
PARTITIONS = {"u_slice0": "are_slice", "u_slice1": "are_slice", "u_slice2": "are_slice",
              "u_slice3": "are_slice", "u_requant": "are_requant"}
FLAT_SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]
SKEW_GROUPS = ["slice_sum_outputs", "requant_sum_inputs", "slice_pop_inputs"]

# Files whose change makes a simulation log out of date
RTL_FILES = ["rtl/*.sv", "tb/macro/*.sv", "tb/are_tb_pkg.sv"]

# Revision B's own targets
ROUND_SLACK_GOAL_PS = 136.0
START_UTILIZATION_B_PCT = 55.0

# Release 1.3 against the sign-off of release 1.2 at 3a7b9c7 (run record Hold
# repair of revision B's requantizer): own logic power (power less macros,
# mW), placed instances and cell area (um2) without the spare cells, static
# drop (%) of each level, and the hold buffers of each revision
SRAM_MW = 140.0
RELEASE_12 = {
    "are_slice": {"own_mw": 7.75, "placed": 12950, "area_um2": 1774.62, "drop_pct": 0.541},
    "are_requant": {"own_mw": 36.59, "placed": 57536, "area_um2": 8168.93, "drop_pct": 0.686},
    "are_top": {"own_mw": 8.80, "placed": 14458, "area_um2": 1806.32, "drop_pct": 1.477},
    "are_requant_b": {"own_mw": 39.01, "placed": 59777, "area_um2": 8598.0, "drop_pct": 0.686},
    "are_top_b": {"own_mw": 8.89, "placed": 14721, "area_um2": 1827.88, "drop_pct": 1.481},
}
LOGIC_12_MW = {"a": 369.022 - SRAM_MW, "b": 371.581 - SRAM_MW}
HOLD_BOUND = {"a": {("are_slice", "are_requant", "are_top"): 1819},
              "b": {("are_requant",): 958, ("are_top",): 768}}
SLICE_DROP_PCT = 0.95
SETUP_FLOOR_PS = 10.0
HOLD_FLOOR_PS = 3.0
FLAT_SETUP_FLOOR_PS = 10.0
SPARE_PREFIX = "spare_"


class Folders:
    """Where a revision's levels are built and signed off. Revision B has a
    requantizer and a top of its own and shares revision A's slice."""

    def __init__(self, build, revision):
        self.build = build
        self.revision = revision

    def own(self, level):
        return self.revision == "b" and level != "are_slice"

    def level(self, level):
        return os.path.join(self.build, "rev_b", level) if self.own(level) else os.path.join(self.build, level)

    def signoff(self, level, prefix=""):
        return os.path.join(self.build, "signoff", prefix + level + ("_b" if self.own(level) else ""))

    def sim(self):
        return os.path.join(self.build, "sim_b" if self.revision == "b" else "sim")

    def latency_log(self):
        rtl = "build_rev_b_rtl" if self.revision == "b" else "rtl"
        return os.path.join(self.build, "latency", f"{rtl}_limit{LATENCY_CYCLES}.log")

    def sources(self):
        return RTL_FILES + (["eco/*.patch"] if self.revision == "b" else [])


class Table:
    def __init__(self):
        self.rows = []

    def show(self, path):
        return os.path.relpath(path, ROOT) if path else "-"

    def add(self, target, bound, figure, source, status, note=""):
        self.rows.append((target, bound, figure, self.show(source), status, note))
        print(f"targets: {target}: {figure} against {bound}, {status}" + (f" ({note})" if note else ""),
              flush=True)

    def missing(self, target, bound, source, note):
        self.add(target, bound, "-", source, "MISSING", note)

    def judge(self, target, bound, figure, source, passed, note=""):
        self.add(target, bound, figure, source, "PASS" if passed else "FAIL", note)

    def report(self):
        headings = ("target", "bound", "figure", "source", "status")
        widths = [max(len(str(row[index])) for row in self.rows + [headings]) for index in range(5)]
        line = "  ".join(f"{{:{width}}}" for width in widths)
        print()
        print(line.format(*headings))
        print(line.format(*("-" * width for width in widths)))
        for row in self.rows:
            print(line.format(*row[:5]) + (f"  {row[5]}" if row[5] else ""))
        failed = [row for row in self.rows if row[4] != "PASS"]
        print()
        judged = len(self.rows)
        print(f"{judged - len(failed)} of {judged} targets pass" if failed else f"all {judged} targets pass")
        return not failed


def first_file(paths):
    return next((path for path in paths if os.path.isfile(path)), None)


def changed_since(path, patterns):
    """Inputs that changed after the file was written."""
    written = os.path.getmtime(path)
    return sorted(os.path.relpath(name, ROOT) for pattern in patterns
                  for name in glob.glob(pattern if os.path.isabs(pattern) else os.path.join(ROOT, pattern))
                  if os.path.getmtime(name) > written)


def figures_of(report):
    with open(report) as handle:
        return json.load(handle)


# SLVT share
def count_cells(path):
    """Standard cells and SLVT cells of a netlist or a DEF, without taps and fillers."""
    pattern = (re.compile(r"^\s*-\s+\S+\s+(\S+)") if path.endswith(".def")
               else re.compile(r"^\s*(\S+)\s+\S+\s*\("))
    total = slvt = 0
    inside = not path.endswith(".def")
    with open(path) as handle:
        for line in handle:
            if path.endswith(".def"):
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                if not inside:
                    continue
            match = pattern.match(line)
            if not match or not re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", match.group(1)):
                continue
            if match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            total += 1
            slvt += match.group(1).endswith("_SL")
    return total, slvt


def check_slvt(table, folders):
    counts = {}
    bound = f"<= {SLVT_SHARE_PCT:.0f}%"
    for level in LEVELS:
        source = first_file([os.path.join(folders.signoff(level), "layout", "final.v"),
                             os.path.join(folders.level(level), "final.v"),
                             os.path.join(folders.level(level), "place.def")])
        target = f"SLVT share {level}"
        if not source:
            table.missing(target, bound, None, "no final or placed layout")
            continue
        total, slvt = count_cells(source)
        if not total:
            table.judge(target, bound, "-", source, False, "no standard cells found")
            continue
        counts[level] = (total, slvt)
        share = 100.0 * slvt / total
        table.judge(target, bound, f"{share:.1f}%", source, share <= SLVT_SHARE_PCT, f"{slvt} of {total} cells")
    if len(counts) == len(LEVELS):
        copies = {"are_slice": 4, "are_requant": 1, "are_top": 1}
        total = sum(copies[level] * counts[level][0] for level in LEVELS)
        slvt = sum(copies[level] * counts[level][1] for level in LEVELS)
        share = 100.0 * slvt / total
        table.judge("SLVT share of the chip", bound, f"{share:.1f}%", None, share <= SLVT_SHARE_PCT,
                    f"{slvt} of {total} cells, slices counted four times")


# Starting utilization and channels
def run_floorplan_check(build, level, settings):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--level", level, "--build", build]
    if settings:
        command += ["--settings", os.path.join(settings, f"{level}.tcl")]
    print(f"targets: floorplan check of {level}", flush=True)
    done = subprocess.run(command, capture_output=True, text=True)
    return done.stdout + done.stderr


def last_line(output):
    lines = output.strip().splitlines()
    return lines[-1] if lines else "no output"


def check_utilization(table, build, level, output):
    target = f"start utilization {level}"
    goal = START_UTILIZATION_PCT[level]
    bound = f"{goal:.0f} +- {UTILIZATION_BAND:.0f}%"
    source = os.path.join(build, level, "macros.def")
    match = re.search(r"^(PASS|FAIL) start utilization: ([\d.]+)%", output, re.M)
    if not os.path.isfile(source):
        table.missing(target, bound, source, "no floorplan DEF")
    elif not match:
        table.judge(target, bound, "-", source, False, "no utilization from the floorplan check: " + last_line(output))
    else:
        figure = float(match.group(2))
        table.judge(target, bound, f"{figure:.1f}%", source, abs(figure - goal) <= UTILIZATION_BAND)


def check_channels(table, output, settings):
    target = "channels in the floorplan settings"
    bound = f"<= {CHANNEL_UM:.0f} um"
    source = os.path.join(settings or os.path.join(ROOT, "flow", "settings"), "common.tcl")
    match = re.search(r"^(PASS|FAIL) channels: widest ([\d.]+) um", output, re.M)
    if not match:
        table.judge(target, bound, "-", source, False, "no channel width from the floorplan check: " + last_line(output))
    else:
        figure = float(match.group(2))
        table.judge(target, bound, f"{figure:.3f} um", source, figure <= CHANNEL_UM)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def check_layout_channels(table, folders):
    """Gaps between facing partitions as the top's layout places them."""
    target = "channels in the top's layout"
    bound = f"<= {CHANNEL_UM:.0f} um"
    source = first_file([os.path.join(folders.level("are_top"), name) for name in ("final.def", "place.def")])
    views = [os.path.join(folders.level(level), "abstract", f"{level}.lef") for level in ("are_slice", "are_requant")]
    if not source or not all(os.path.isfile(view) for view in views):
        table.missing(target, bound, source, "no placed top or no partition views")
        return
    sizes = lef_sizes(views)
    with open(source) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = {}
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(are_slice|are_requant)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         text, re.M):
        width, height = sizes[master]
        boxes[name] = (int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
    if sorted(boxes) != sorted(PARTITIONS):
        table.judge(target, bound, "-", source, False, f"partitions found: {', '.join(sorted(boxes)) or 'none'}")
        return
    widest = (0.0, "")
    for first, a in boxes.items():
        for second, b in boxes.items():
            beside = b[0] >= a[2] and min(a[3], b[3]) > max(a[1], b[1])
            above = b[1] >= a[3] and min(a[2], b[2]) > max(a[0], b[0])
            if not (beside or above):
                continue
            gap = b[0] - a[2] if beside else b[1] - a[3]
            between = [c for name, c in boxes.items() if name not in (first, second) and
                       (c[0] >= a[2] and c[2] <= b[0] if beside else c[1] >= a[3] and c[3] <= b[1]) and
                       (min(c[3], a[3], b[3]) > max(c[1], a[1], b[1]) if beside
                        else min(c[2], a[2], b[2]) > max(c[0], a[0], b[0]))]
            if not between and gap > widest[0]:
                widest = (gap, f"{first} to {second}")
    table.judge(target, bound, f"{widest[0]:.3f} um", source, widest[0] <= CHANNEL_UM, widest[1])


# Latency and throughput from the simulations
def check_latency(table, folders):
    target = "latency, pop to egress write"
    bound = f"<= {LATENCY_CYCLES} cycles"
    source = folders.latency_log()
    if not os.path.isfile(source):
        table.missing(target, bound, source, "run make latency" + ("-b" if folders.revision == "b" else ""))
        return
    changed = changed_since(source, folders.sources() + ["tb/are_latency_tb.sv"])
    if changed:
        table.missing(target, bound, source, f"older than {changed[0]}")
        return
    with open(source) as handle:
        text = handle.read()
    cycles = re.search(r"^latency_cycles (\d+)$", text, re.M)
    verdict = re.search(r"^LATENCY (PASS|FAIL)$", text, re.M)
    if not cycles or not verdict:
        table.judge(target, bound, "-", source, False, "the log holds no figure or verdict")
        return
    figure = int(cycles.group(1))
    passed = verdict.group(1) == "PASS"
    table.judge(target, bound, f"{figure} cycles", source, passed and figure <= LATENCY_CYCLES,
                "" if passed else "the testbench reported LATENCY FAIL")


def check_throughput(table, folders):
    target = "throughput, all ports streaming"
    bound = f">= {THROUGHPUT_PCT}%"
    candidates = [os.path.join(folders.signoff("are_top"), "report.json"),
                  os.path.join(folders.signoff("are_top", "ci-"), "report.json"),
                  os.path.join(folders.sim(), "test=workload.log"),
                  os.path.join(folders.sim(), "workload.sim.log")]
    found = [path for path in candidates if os.path.isfile(path)]
    if not found:
        table.missing(target, bound, None, "no workload run")
        return
    source = max(found, key=os.path.getmtime)
    changed = changed_since(source, folders.sources() + ["tb/*.sv"])
    if changed:
        table.missing(target, bound, source, f"older than {changed[0]}")
        return
    if source.endswith(".json"):
        report = figures_of(source)
        figure = report.get("figures", {}).get("bench_throughput_pct")
        passed = report.get("checks", {}).get("bench", {}).get("status") == "pass"
    else:
        with open(source) as handle:
            text = handle.read()
        match = re.search(r"^FIGURE throughput_pct ([\d.]+)$", text, re.M)
        figure = float(match.group(1)) if match else None
        verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
        passed = verdicts[-1:] == ["PASS"]
    if figure is None:
        table.judge(target, bound, "-", source, False, "no throughput figure")
    else:
        table.judge(target, bound, f"{figure:.1f}%", source, passed and figure >= THROUGHPUT_PCT,
                    "" if passed else "the testbench did not pass")


# Static IR drop
def supply_volts():
    with open(os.path.join(ROOT, "flow", "settings", "common.tcl")) as handle:
        return float(re.search(r"^set supply_volts ([\d.]+)", handle.read(), re.M).group(1))


def level_drop(folders, level):
    """Worst drop in percent by net, its source, and the top's voltage file pattern."""
    report = os.path.join(folders.signoff(level), "report.json")
    if os.path.isfile(report):
        figure = figures_of(report).get("figures", {}).get("ir_drop_pct")
        if figure is not None:
            return {"VDD": figure, "VSS": figure}, report, os.path.join(folders.signoff(level), "ir", "{net}.voltage.csv")
    for stage in ("eco", "route", "cts", "place"):
        log = os.path.join(folders.level(level), f"{stage}.log")
        if not os.path.isfile(log):
            continue
        with open(log) as handle:
            drops = dict(re.findall(r"^static drop (VDD|VSS) ([\d.]+)%", handle.read(), re.M))
        if drops:
            return {net: float(value) for net, value in drops.items()}, log, os.path.join(folders.level(level), f"{stage}_ir_{{net}}.csv")
    return None, None, None


def check_ir(table, folders):
    drops = {}
    for level in LEVELS:
        target = f"static IR drop {level}"
        bound = f"<= {IR_SHARE_PCT[level]:.1f}%"
        by_net, source, voltages = level_drop(folders, level)
        if not by_net:
            table.missing(target, bound, None, "no sign-off report and no drop analysis in the flow's logs")
            continue
        drops[level] = (by_net, voltages)
        worst = max(by_net.values())
        table.judge(target, bound, f"{worst:.2f}%", source, worst <= IR_SHARE_PCT[level],
                    ", ".join(f"{net} {value:.2f}%" for net, value in sorted(by_net.items())))

    # Top's drop at each partition's supply pins plus the partition's own
    target = "static IR drop, top and partition"
    bound = f"<= {IR_PATH_PCT:.1f}%"
    if len(drops) != len(LEVELS):
        table.missing(target, bound, None, "a level has no drop figure")
        return
    top, pattern = drops["are_top"]
    volts = supply_volts()
    worst = None
    for net in ("VDD", "VSS"):
        path = pattern.format(net=net)
        if not os.path.isfile(path):
            table.missing(target, bound, path, "no voltage file of the top")
            return
        with open(path) as handle:
            for row in csv.DictReader(handle):
                instance = row["Instance"].replace("\\", "")
                if instance not in PARTITIONS:
                    continue
                at_pins = 100.0 * abs(float(row["Voltage"]) - (volts if net == "VDD" else 0.0)) / volts
                total = at_pins + drops[PARTITIONS[instance]][0][net]
                if worst is None or total > worst[0]:
                    worst = (total, f"{net} at {instance}: top {at_pins:.2f}% + {PARTITIONS[instance]} "
                                    f"{drops[PARTITIONS[instance]][0][net]:.2f}%", path)
    if worst is None:
        table.judge(target, bound, "-", pattern.format(net="VDD"), False, "no partition in the top's voltage file")
    else:
        table.judge(target, bound, f"{worst[0]:.2f}%", worst[2], worst[0] <= IR_PATH_PCT, worst[1])


# Flat timing across the levels
def read_flat(path):
    lines = {"input": [], "slack": [], "skew": [], "unannotated": [], "clocks": [], "result": []}
    with open(path) as handle:
        for line in handle:
            words = line.split(maxsplit=1)
            if words and words[0] in lines:
                lines[words[0]].append(words[1].strip() if len(words) > 1 else "")
    return lines


def check_flat(table, folder):
    skews = {}
    for mode, corner in FLAT_SESSIONS:
        source = os.path.join(folder, f"{mode}_{corner}", "result.txt")
        session = f"{mode} {corner}"
        targets = [f"flat {check} slack {session}" for check in ("setup", "hold")]
        if not os.path.isfile(source):
            for target in targets:
                table.missing(target, ">= 0 ps", source, "run make flat-timing")
            continue
        lines = read_flat(source)
        inputs = [word for line in lines["input"] for word in line.split()[2:]]
        changed = changed_since(source, [os.path.join(ROOT, name) for name in inputs])
        if changed:
            for target in targets:
                table.missing(target, ">= 0 ps", source, f"{changed[0]} changed after the run")
            continue
        problem = ("the run did not finish" if not lines["result"]
                   else "clocks were ideal" if lines["clocks"] != ["propagated"]
                   else f"{lines['unannotated'][0]} loaded nets without parasitics"
                   if lines["unannotated"] != ["0"] else "")
        kinds = ", ".join(" ".join(line.split()[:2]) for line in lines["input"])
        for check, target in zip(("setup", "hold"), targets):
            slacks = []
            for line in lines["slack"]:
                match = re.match(r"^(\w+) \{(.*)\} (-?[\d.]+)$", line)
                if not match:
                    problem = problem or f"unread line: slack {line}"
                elif match.group(1) == check:
                    slacks.append((float(match.group(3)), match.group(2)))
            if not slacks:
                table.judge(target, ">= 0 ps", "-", source, False, problem or "no paths")
                continue
            worst = min(slacks)
            floor = FLAT_SETUP_FLOOR_PS if check == "setup" and corner == "slow" else 0.0
            table.judge(target, f">= {floor:.0f} ps", f"{worst[0]:.1f} ps", source,
                        worst[0] >= floor and not problem, problem or f"{worst[1]}; {kinds}")
        for line in lines["skew"]:
            words = line.split()
            measured = len(words) >= 3
            skews.setdefault((words[0], mode), []).append(
                (float(words[1]) if measured else None, float(words[2]) if measured else None,
                 session, source, problem or ("" if measured else "not measured")))

    # Each group's worst session against that session's bound
    for mode in ("func", "shift"):
        for group in SKEW_GROUPS:
            target = f"port register skew {group} {mode}"
            found = skews.get((group, mode))
            if not found:
                table.missing(target, "5% of period or 30 ps", None, "no current flat timing result")
                continue
            unmeasured = [entry for entry in found if entry[0] is None]
            if unmeasured:
                figure, bound, session, source, problem = unmeasured[0]
                table.judge(target, "5% of period or 30 ps", "-", source, False, f"{session}: {problem}")
                continue
            figure, bound, session, source, problem = max(found, key=lambda entry: entry[0] / entry[1])
            table.judge(target, f"<= {bound:.1f} ps", f"{figure:.1f} ps", source, figure <= bound and not problem,
                        problem or f"from the mean, worst at {session}")


# Revision B's own targets
def read_round(path):
    """Kind, slack in ps, end point and inputs of a rounding stage run, or a problem."""
    if not os.path.isfile(path):
        return None, "run make round-slack-b"
    with open(path) as handle:
        text = handle.read()
    inputs = re.findall(r"^input \S+ (\S+) (\S+) (\S+)$", text, re.M)
    slack = re.search(r"^slack (-?[\d.]+) \{(.*)\}$", text, re.M)
    if not inputs or not slack:
        return None, "the run did not finish"
    kind, netlist, spef = inputs[0]
    changed = changed_since(path, [os.path.join(ROOT, netlist), os.path.join(ROOT, spef)])
    if changed:
        return None, f"{changed[0]} changed after the run"
    return (kind, float(slack.group(1)), slack.group(2)), ""


def check_round_slack(table, folder):
    target = "rounding stage setup slack, slow corner"
    bound = ">= 0 ps"
    source = os.path.join(folder, "round_b", "result.txt")
    found, problem = read_round(source)
    if not found:
        table.missing(target, bound, source, problem)
        return
    kind, slack, endpoint = found
    theirs, problem_a = read_round(os.path.join(folder, "round_a", "result.txt"))
    beside = (f"revision A {theirs[1]:.1f} ps ({theirs[0]})" if theirs else f"revision A not measured, {problem_a}")
    table.judge(target, bound, f"{slack:.1f} ps", source, slack >= 0,
                f"{kind} layout, at {endpoint}; {beside}; goal {ROUND_SLACK_GOAL_PS:.0f} ps in revision A")


def check_start_utilization_b(table, folders):
    """Revision B's requantizer starts in revision A's floorplan and must fit
    the specification's 55% there."""
    target = "start utilization are_requant"
    bound = f"<= {START_UTILIZATION_B_PCT:.0f}%"
    source = os.path.join(folders.level("are_requant"), "macros.out")
    if not os.path.isfile(source):
        table.missing(target, bound, source, "no floorplan log")
        return
    with open(source) as handle:
        match = re.search(r"^start utilization ([\d.]+)% of (\d+) um2 of rows", handle.read(), re.M)
    if not match:
        table.judge(target, bound, "-", source, False, "no start utilization line in the floorplan log")
        return
    figure = float(match.group(1))
    table.judge(target, bound, f"{figure:.1f}%", source, figure <= START_UTILIZATION_B_PCT,
                f"{figure - START_UTILIZATION_B_PCT:+.1f} points, of {match.group(2)} um2 of rows")


# Release 1.3 power, hold, area, drop and slack against release 1.2
def signoff_figure(report, check, name):
    figure = report.get("checks", {}).get(check, {}).get("figures", {}).get(name, {}).get("value")
    return figure if isinstance(figure, (int, float)) else None


def hold_buffers(path, layout):
    """Hold buffers of a count report that is newer than its layout."""
    if not os.path.isfile(path):
        return None, "no count report: run make count-cells-LEVEL"
    if os.path.isfile(layout) and os.path.getmtime(layout) > os.path.getmtime(path):
        return None, "count report older than its layout"
    with open(path) as handle:
        match = re.search(r"^\s+hold\s+(\d+)$", handle.read(), re.M)
    if not match:
        return None, "no hold line in the count report"
    return int(match.group(1)), ""


def spare_cells(layout):
    """Count and area of the spare cells of a routed DEF."""
    if not os.path.isfile(layout):
        return None, None, f"no layout {layout}"
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    sizes = lef_sizes(sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))))
    if not sizes:
        return None, None, f"no cell LEF in {platform}/lef"
    count = 0
    area = 0.0
    inside = False
    with open(layout) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line) if inside else None
            if match and match.group(1).startswith(SPARE_PREFIX):
                if match.group(2) not in sizes:
                    return None, None, f"no size of {match.group(2)}"
                width, height = sizes[match.group(2)]
                count += 1
                area += width * height
    return count, area, ""


def check_recovery(table, folders):
    revision = folders.revision
    levels = ["are_requant", "are_top"] if revision == "b" else LEVELS
    reports = {}
    for level in levels:
        name = level + ("_b" if folders.own(level) else "")
        source = os.path.join(folders.signoff(level), "report.json")
        if not os.path.isfile(source):
            table.missing(f"release 1.3 figures {name}", "sign-off run", source, "no sign-off report")
            continue
        report = figures_of(source)
        reports[level] = (name, source, report)
        before = RELEASE_12[name]

        # Own logic power
        total = signoff_figure(report, "power", "power_mw")
        macros = signoff_figure(report, "power", "macro_power_mw")
        bound = f"<= {before['own_mw']:.2f} mW"
        if total is None or macros is None:
            table.judge(f"own logic power {name}", bound, "-", source, False, "no power figures")
        else:
            own = round(total - macros, 2)
            table.judge(f"own logic power {name}", bound, f"{own:.2f} mW", source, own <= before["own_mw"],
                        "spare cells included")

        # Placed instances and cell area without the spare cells
        count, area, problem = spare_cells(os.path.join(folders.level(level), "final.def"))
        placed = signoff_figure(report, "placement", "placed_cells")
        bound = f"<= {before['placed']:,}"
        if placed is None or count is None:
            table.judge(f"placed cells without spares {name}", bound, "-", source, False,
                        problem or "no placement figure")
        else:
            table.judge(f"placed cells without spares {name}", bound, f"{placed - count:,}", source,
                        placed - count <= before["placed"], f"{placed:,} less {count:,} spare cells")
        cells = signoff_figure(report, "placement", "cell_area_um2")
        bound = f"<= {before['area_um2']:,.2f} um2"
        if cells is None or area is None:
            table.judge(f"cell area without spares {name}", bound, "-", source, False,
                        problem or "no placement figure")
        else:
            table.judge(f"cell area without spares {name}", bound, f"{cells - area:,.2f} um2", source,
                        cells - area <= before["area_um2"], f"{cells:,.2f} less {area:,.2f} of spare cells")

        # Static drop
        drop = signoff_figure(report, "ir", "ir_drop_pct")
        limit = SLICE_DROP_PCT if level == "are_slice" else before["drop_pct"]
        bound = f"<= {limit:.3f}%"
        if drop is None:
            table.judge(f"static drop {name}", bound, "-", source, False, "no drop figure")
        else:
            table.judge(f"static drop {name}", bound, f"{drop:.3f}%", source, round(drop, 3) <= limit,
                        f"release 1.2 {before['drop_pct']:.3f}%")

        # Setup and hold kept in hand for later ECOs
        for check, floor in (("setup", SETUP_FLOOR_PS), ("hold", HOLD_FLOOR_PS)):
            slack = signoff_figure(report, "slack", f"{check}_slack_ns")
            bound = f">= {floor:.0f} ps"
            if slack is None:
                table.judge(f"{check} slack {name}", bound, "-", source, False, f"no {check} figure")
            else:
                table.judge(f"{check} slack {name}", bound, f"{1000 * slack:.1f} ps", source,
                            1000 * slack >= floor, "worst of every mode and corner")

    # Logic power of the whole block
    if "are_top" in reports:
        name, source, report = reports["are_top"]
        total = signoff_figure(report, "power", "power_mw")
        limit = LOGIC_12_MW[revision]
        bound = f"<= {limit:.1f} mW"
        target = f"logic power of the block, revision {revision.upper()}"
        if total is None:
            table.judge(target, bound, "-", source, False, "no power figure")
        else:
            table.judge(target, bound, f"{total - SRAM_MW:.1f} mW", source, total - SRAM_MW <= limit,
                        f"total less {SRAM_MW:.0f} mW for the SRAMs, spare cells included")

    # Hold buffers, slices counted four times
    copies = {"are_slice": 4, "are_requant": 1, "are_top": 1}
    for group, bound_count in HOLD_BOUND[revision].items():
        names = "+".join(level + ("_b" if folders.own(level) else "") for level in group)
        target = f"hold buffers {names}"
        bound = f"<= {bound_count:,}"
        count = 0
        problems = []
        for level in group:
            path = os.path.join(folders.level(level), "count_added_cells.rpt")
            found, problem = hold_buffers(path, os.path.join(folders.level(level), "final.def"))
            if found is None:
                problems.append(f"{level}: {problem}")
            else:
                count += copies[level] * found
        if problems:
            table.missing(target, bound, None, "; ".join(problems))
        else:
            table.judge(target, bound, f"{count:,}", None, count <= bound_count,
                        "slices counted four times" if "are_slice" in group else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="build folder")
    parser.add_argument("--settings", help="folder of layout settings, default flow/settings")
    parser.add_argument("--flat", help="folder of the flat timing results, default BUILD/checks/flat or flat_b")
    parser.add_argument("--revision", choices=("a", "b"), default="a", help="revision whose levels are read")
    parser.add_argument("--checks", help="folder of the rounding stage runs of revision B, default BUILD/checks")
    parser.add_argument("--ci", action="store_true",
                        help="only the targets whose inputs continuous integration builds")
    parser.add_argument("--recovery", action="store_true",
                        help="only release 1.3's power, hold, area, drop and slack targets")
    parser.add_argument("--latency", action="store_true", help="only the latency target")
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    settings = os.path.abspath(arguments.settings) if arguments.settings else None

    folders = Folders(build, arguments.revision)
    revision_b = arguments.revision == "b"
    if revision_b and arguments.ci:
        parser.error("--ci reads revision A only")

    table = Table()
    print(f"targets: reading {os.path.relpath(build, ROOT)}" + (", continuous integration set" if arguments.ci else "")
          + (", revision B" if revision_b else ""), flush=True)
    if arguments.recovery:
        check_recovery(table, folders)
        return 0 if table.report() else 1
    if arguments.latency:
        check_latency(table, folders)
        return 0 if table.report() else 1
    requant = run_floorplan_check(os.path.dirname(folders.level("are_requant")), "are_requant", settings)
    if revision_b:
        check_start_utilization_b(table, folders)
    else:
        check_utilization(table, build, "are_requant", requant)
    check_channels(table, requant, settings)
    if not arguments.ci:
        check_utilization(table, build, "are_slice", run_floorplan_check(build, "are_slice", settings))
        check_layout_channels(table, folders)
    check_latency(table, folders)
    check_throughput(table, folders)
    if not arguments.ci:
        check_slvt(table, folders)
        check_ir(table, folders)
        flat = os.path.join(build, "checks", "flat_b" if revision_b else "flat")
        check_flat(table, os.path.abspath(arguments.flat) if arguments.flat else flat)
    if revision_b:
        check_round_slack(table, os.path.abspath(arguments.checks) if arguments.checks else os.path.join(build, "checks"))
    if not arguments.ci:
        check_recovery(table, folders)
    return 0 if table.report() else 1


if __name__ == "__main__":
    sys.exit(main())
