#!/usr/bin/env python3
"""Shares of the boundary paths from a flat timing run, against their budgets."""

import argparse
import json
import os
import re
import sys

PARTITION = re.compile(r"^(u_slice[0-3]|u_requant)/")
CLASSES = [
    "die_port_inputs", "port_controls", "credit_outputs", "ring_outputs", "ring_credit",
    "fabric_inputs", "fabric_outputs", "scan_inputs", "scan_enable", "scan_outputs",
    "lane_sums", "header_pipe", "pop_control", "egress_writes", "residual_credits",
]
PICOSECONDS = 1e12
CORE_PS = 909.0

# The top's share that each partition's constraints leave it, in ps: at most
# this much for setup, and for hold at least this much (or, where the top's
# register captures, a need of at most the partition's guarantee). The scan
# chains' shares are read chain by chain from the partitions' constraints.
SETUP_BUDGET = {
    "func": {
        "die_port_inputs": 300.0,
        "port_controls": 700.0,
        "pop_control": 0.70 * CORE_PS,
        "fabric_inputs": 100.0,
        "fabric_outputs": 100.0,
        "lane_sums": 0.30 * CORE_PS,
        "header_pipe": 0.65 * CORE_PS,
        "egress_writes": 0.55 * CORE_PS,
        "residual_credits": 0.35 * CORE_PS,
    },
    "shift": {
        "die_port_inputs": 300.0,
        "port_controls": 3000.0,
        "pop_control": 3000.0,
        "fabric_inputs": 100.0,
        "fabric_outputs": 100.0,
        "lane_sums": 3300.0,
        "header_pipe": 3000.0,
        "egress_writes": 3000.0,
        "residual_credits": 3000.0,
    },
}
HOLD_BUDGET = {
    "die_port_inputs": 5.0,
    "port_controls": 30.0,
    "pop_control": 20.0,
    "header_pipe": 20.0,
    "fabric_inputs": 8.0,
    "lane_sums": 38.0 - 48.0,
    "fabric_outputs": 0.0,
    "scan_outputs": 0.0,
}
HOLD_GUARANTEE = {"egress_writes": 40.0, "residual_credits": 40.0}
FIRST_CHAIN = {"u_slice0": 10, "u_slice1": 18, "u_slice2": 26, "u_slice3": 34, "u_requant": 42}
CONSTRAINTS = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "constraints")
SCAN_LISTS = {}


def scan_list(design, name):
    """A list of the top's scan shares by chain, from a partition's constraints."""
    if (design, name) not in SCAN_LISTS:
        path = os.path.join(CONSTRAINTS, f"{design}.func.sdc")
        with open(path) as handle:
            match = re.search(r"^set %s \{([0-9 .]+)\}$" % name, handle.read(), re.M)
        if not match:
            raise SystemExit(f"{path} sets no {name}")
        SCAN_LISTS[(design, name)] = [float(word) for word in match.group(1).split()]
    return SCAN_LISTS[(design, name)]


def chain_budget(name, check, partition, entry):
    port = entry["startpoint"] if name == "scan_inputs" else entry["endpoint"]
    match = re.match(r"^scan_(?:in|out)\[(\d+)\]$", port)
    if not match:
        raise SystemExit(f"{port} is no scan port of the die")
    chain = int(match.group(1)) - FIRST_CHAIN[partition]
    if check == "setup":
        table = scan_list(DESIGN[partition], "scan_in_top_max" if name == "scan_inputs" else "scan_out_top_max")
    elif name == "scan_inputs":
        table = scan_list(DESIGN[partition], "scan_in_top_min")
    else:
        return None
    if not 0 <= chain < len(table):
        raise SystemExit(f"{port} maps to chain {chain} of {partition}, which its constraints do not list")
    return table[chain]


DESIGN = {"u_slice0": "are_slice", "u_slice1": "are_slice", "u_slice2": "are_slice",
          "u_slice3": "are_slice", "u_requant": "are_requant"}


def owner(pin):
    match = PARTITION.match(pin)
    if match:
        return match.group(1)
    return "top" if "/" in pin else "port"


def read_references(path):
    """The top's reference arrivals by clock and each partition's by
    instance and clock, each as (early, late)."""
    top = {}
    partitions = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = re.match(r"^reference (\S+) \{.*\} (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$", line)
            if match:
                top[match.group(1)] = (float(match.group(3)), float(match.group(4)))
                continue
            match = re.match(r"^partition_reference (\S+) (\S+) \{.*\} (-?[0-9.]+) (-?[0-9.]+)$", line)
            if match:
                partitions[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
    if not top:
        raise SystemExit(f"{path} names no reference register of the top")
    if not partitions:
        raise SystemExit(f"{path} names no reference register of a partition")
    return top, partitions


def clock_period(mode, clock):
    if mode == "shift":
        return 10000.0, 300.0
    return (CORE_PS, 27.3) if clock == "core_clk" else (1000.0, 30.0)


def top_share(check, path, references, period, uncertainty):
    """Where the path leaves and enters the top, and the top's share counted
    from the reference registers that the budgets at both ends count from:
    the partitions' own and, at a die pin or a top register, the top's."""
    top, partitions = references
    side = 1 if check == "setup" else 0
    points = [(point["pin"], point["arrival"] * PICOSECONDS) for point in path["source_path"]]
    owners = [owner(pin) for pin, _ in points]
    slack = path["slack"] * PICOSECONDS
    source, target = path["source_clock"], path["target_clock"]

    def partition_reference(instance, clock):
        if (instance, clock) not in partitions:
            raise SystemExit(f"no reference register of {instance} for {clock}")
        return partitions[(instance, clock)][side]

    # Where the top's share starts: the outside budget at a die pin, the top's
    # reference edge at a top register, or a partition's last point after its
    # own reference edge
    outside = start = None
    if owners[0] == "port":
        launch = "die"
        outside = points[0][1] - top[source][side]
    elif owners[0] == "top":
        launch = "top"
    else:
        launch = owners[0]
        index = 0
        while index + 1 < len(owners) and owners[index + 1] == launch:
            index += 1
        start = points[index][1] - partition_reference(launch, source)

    # Where it ends: a die pin, a top register or a partition's first point
    if owners[-1] == "port":
        if launch == "top":
            return launch, "die", points[-1][1] - top[source][side]
        return launch, "die", points[-1][1] - top[target][side] - start
    if owners[-1] == "top":
        if launch == "top":
            return None
        base = outside if launch == "die" else start
        if check == "hold":
            # The earliest change at the boundary that the top's register takes
            return launch, "top", base - slack
        return launch, "top", period - uncertainty - slack - base
    capture = owners[-1]
    index = len(owners) - 1
    while index > 0 and owners[index - 1] == capture:
        index -= 1
    end = points[index][1] - partition_reference(capture, target)
    if launch == "die":
        return launch, capture, end - outside
    if launch == "top":
        return launch, capture, end
    return launch, capture, end - start


def budget_of(table, name, design):
    if (name, design) in table:
        return table[(name, design)]
    return table.get(name)


def summarize(session_folder, mode, check, name, references):
    path = os.path.join(session_folder, "classes", f"{name}_{check}.json")
    if not os.path.exists(path):
        raise SystemExit(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        return {}, []
    checks = json.loads(text)["checks"]
    groups = {}
    misses = []
    for entry in checks:
        period, uncertainty = clock_period(mode, entry["target_clock"])
        share = top_share(check, entry, references, period, uncertainty)
        if share is None:
            continue
        launch, capture, time = share
        partition = capture if capture in DESIGN else launch if launch in DESIGN else None
        design = DESIGN.get(partition, "top")
        groups.setdefault(design, []).append((entry["slack"] * PICOSECONDS, time, entry["endpoint"]))
        if partition is None:
            continue
        scan = name in ("scan_inputs", "scan_outputs")
        if check == "setup":
            bound = chain_budget(name, check, partition, entry) if scan else budget_of(SETUP_BUDGET[mode], name, design)
            if bound is not None and time > bound:
                misses.append(f"{name} {mode} setup {entry['endpoint']}: top's share {time:.1f} ps over {bound:.1f} ps")
        elif capture == "top":
            bound = HOLD_GUARANTEE.get(name)
            if bound is not None and time > bound:
                misses.append(f"{name} {mode} hold {entry['endpoint']}: the top needs {time:.1f} ps, "
                              f"over the guarantee of {bound:.1f} ps")
        else:
            bound = chain_budget(name, check, partition, entry) if name == "scan_inputs" \
                else budget_of(HOLD_BUDGET, name, design)
            if bound is not None and time < bound:
                misses.append(f"{name} {mode} hold {entry['endpoint']}: top's least delay {time:.1f} ps "
                              f"under {bound:.1f} ps")
    found = {}
    for design, rows in groups.items():
        worst = min(rows)
        if check == "setup" or name in HOLD_GUARANTEE:
            share = max(rows, key=lambda row: row[1])
        else:
            share = min(rows, key=lambda row: row[1])
        found[design] = (len(rows), worst[0], share[1])
    return found, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", default="build/checks/flat", help="folder of the flat timing sessions")
    parser.add_argument("--out", help="file for the table, default FLAT/budget_shares.txt")
    arguments = parser.parse_args()
    sessions = {"setup": "slow", "hold": "fast"}
    lines = ["class mode check level ends worst_slack_ps top_share_ps"]
    misses = []
    for mode in ("func", "shift"):
        for check in ("setup", "hold"):
            session_folder = os.path.join(arguments.flat, f"{mode}_{sessions[check]}")
            references = read_references(os.path.join(session_folder, "result.txt"))
            print(f"shares: {mode} {check} from {session_folder}", flush=True)
            for name in CLASSES:
                found, missed = summarize(session_folder, mode, check, name, references)
                misses.extend(missed)
                if not found:
                    lines.append(f"{name} {mode} {check} none 0 - -")
                for design, (ends, worst, share) in sorted(found.items()):
                    lines.append(f"{name} {mode} {check} {design} {ends} {worst:.1f} {share:.1f}")
    lines.append(f"misses {len(misses)}")
    lines.extend(f"miss {miss}" for miss in misses)
    out = arguments.out or os.path.join(arguments.flat, "budget_shares.txt")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:-len(misses)] if misses else lines))
    for miss in misses[:20]:
        print(f"shares: FAIL {miss}")
    print(f"shares: wrote {out}, {len(misses)} shares outside their budgets")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
