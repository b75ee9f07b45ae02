#!/usr/bin/env python3
"""Cells and cell area of revision B's groups of added logic."""

import argparse
import re
import sys
from collections import defaultdict

# Modules of each group, kept apart in the synthesis whose cell report is read
GROUPS = [
    ("random source", "are_random_source"),
    ("round-up decision", "are_round_up"),
    ("seed load", "are_seed_load"),
]


def read_report(path):
    """Own cells, own area and module instances of every module in a cell report.
    Macros are left out of cells and area."""
    modules = {}
    name = None
    with open(path) as handle:
        for line in handle:
            heading = re.match(r"^=== (.+?) ===", line)
            if heading:
                name = heading.group(1)
                modules[name] = {"cells": 0, "area": 0.0, "children": defaultdict(int)}
                continue
            if name is None or name == "design hierarchy":
                continue
            child = re.match(r"^\s+(\d+)\s+-\s+(\S+)\s*$", line)
            if child and child.group(2) not in ("ports", "submodules"):
                modules[name]["children"][child.group(2)] += int(child.group(1))
                continue
            cell = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
            if cell and cell.group(3) != "cells" and not cell.group(3).startswith("fakeregfile"):
                modules[name]["cells"] += int(cell.group(1))
                modules[name]["area"] += float(cell.group(2))
    modules.pop("design hierarchy", None)
    return modules


def instances(modules, top):
    """Instances of every module below the top, counted through the hierarchy."""
    counts = defaultdict(int)

    def walk(name, times):
        counts[name] += times
        for child, count in modules[name]["children"].items():
            if child not in modules:
                sys.exit(f"group area: module {child} has no section in the report")
            walk(child, times * count)

    walk(top, 1)
    return counts


def base_name(module):
    return re.split(r"__|\$", module)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="cell report of a synthesis that keeps the groups' modules apart")
    parser.add_argument("--top", default="are_requant")
    parser.add_argument("--rows", type=float, default=13219.0, help="row area of the outline, um2")
    parser.add_argument("--base", type=float, default=6781.2, help="revision A's cell area without macros, um2")
    arguments = parser.parse_args()

    print(f"group area: reading {arguments.report}", flush=True)
    modules = read_report(arguments.report)
    if arguments.top not in modules:
        sys.exit(f"group area: no section for {arguments.top}")
    counts = instances(modules, arguments.top)
    total_cells = sum(modules[name]["cells"] * count for name, count in counts.items())
    total_area = sum(modules[name]["area"] * count for name, count in counts.items())

    print(f"{'group':<20} {'instances':>9} {'cells':>7} {'area um2':>9}")
    for group, module in GROUPS:
        names = [name for name in counts if base_name(name) == module]
        if not names:
            sys.exit(f"group area: no module {module} in the report")
        cells = sum(modules[name]["cells"] * counts[name] for name in names)
        area = sum(modules[name]["area"] * counts[name] for name in names)
        print(f"{group:<20} {sum(counts[name] for name in names):>9} {cells:>7} {area:>9.1f}")
    print(f"{'whole level':<20} {'':>9} {total_cells:>7} {total_area:>9.1f}")
    print(f"added to revision A {total_area - arguments.base:.1f} um2, start {100 * total_area / arguments.rows:.1f}% "
          f"of {arguments.rows:.0f} um2 of rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
