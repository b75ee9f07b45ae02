#!/usr/bin/env python3
"""Shares of the boundary paths from a flat timing run."""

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


def owner(pin):
    match = PARTITION.match(pin)
    if match:
        return match.group(1)
    return "top" if "/" in pin else "port"


def read_references(path):
    references = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^reference (\S+) \{(.*)\} (-?[0-9.]+)$", line.strip())
            if match:
                references[match.group(1)] = float(match.group(3))
    if not references:
        raise SystemExit(f"{path} names no reference register")
    return references


def top_share(check, path, references, period, uncertainty):
    """The time that a path spends in the top, from where it leaves the
    outside or a partition to where it enters a partition or the outside."""
    points = [(point["pin"], point["arrival"] * PICOSECONDS) for point in path["source_path"]]
    owners = [owner(pin) for pin, _ in points]
    reference = references[path["source_clock"]]
    slack = path["slack"] * PICOSECONDS

    # Start: a die port, a partition's last point or the top's reference edge
    if owners[0] == "port":
        start, launch = points[0][1], "die"
    elif owners[0] == "top":
        start, launch = reference, "top"
    else:
        index = 0
        while index + 1 < len(owners) and owners[index + 1] == owners[0]:
            index += 1
        start, launch = points[index][1], owners[0]

    # End: a die port, a partition's first point or the top's capture edge
    if owners[-1] == "port":
        end, capture = points[-1][1], "die"
    elif owners[-1] == "top":
        if launch == "top":
            return None
        target = references[path["target_clock"]]
        if check == "hold":
            # The earliest change at the partition pin that the top's register takes
            return launch, "top", start - target - slack
        end, capture = target + period - uncertainty - slack, "top"
    else:
        index = len(owners) - 1
        while index > 0 and owners[index - 1] == owners[-1]:
            index -= 1
        end, capture = points[index][1], owners[-1]
    return launch, capture, end - start


def clock_period(mode, clock):
    if mode == "shift":
        return 10000.0, 300.0
    return (909.0, 27.3) if clock == "core_clk" else (1000.0, 30.0)


def summarize(session_folder, mode, check, name, references):
    path = os.path.join(session_folder, "classes", f"{name}_{check}.json")
    if not os.path.exists(path):
        raise SystemExit(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        return None
    checks = json.loads(text)["checks"]
    if not checks:
        return None
    pick = max if check == "setup" else min
    groups = {"crossing": ([], []), "top": ([], [])}
    for entry in checks:
        period, uncertainty = clock_period(mode, entry["target_clock"])
        share = top_share(check, entry, references, period, uncertainty)
        if share is None:
            continue
        kind = "top" if share[0] in ("top", "die") and share[1] in ("top", "die") else "crossing"
        groups[kind][0].append(entry["slack"] * PICOSECONDS)
        groups[kind][1].append(share[2])
    found = {}
    for kind, (slacks, shares) in groups.items():
        if slacks:
            found[kind] = (len(slacks), min(slacks), pick(shares))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", default="build/checks/flat", help="folder of the flat timing sessions")
    parser.add_argument("--out", help="file for the table, default FLAT/budget_shares.txt")
    arguments = parser.parse_args()
    sessions = {"setup": "slow", "hold": "fast"}
    lines = ["class mode check paths ends worst_slack_ps top_share_ps"]
    for mode in ("func", "shift"):
        for check in ("setup", "hold"):
            session_folder = os.path.join(arguments.flat, f"{mode}_{sessions[check]}")
            references = read_references(os.path.join(session_folder, "result.txt"))
            print(f"shares: {mode} {check} from {session_folder}", flush=True)
            for name in CLASSES:
                found = summarize(session_folder, mode, check, name, references)
                if not found:
                    lines.append(f"{name} {mode} {check} none 0 - -")
                for kind, (ends, worst, share) in sorted((found or {}).items()):
                    lines.append(f"{name} {mode} {check} {kind} {ends} {worst:.1f} {share:.1f}")
    out = arguments.out or os.path.join(arguments.flat, "budget_shares.txt")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"shares: wrote {out}")


if __name__ == "__main__":
    main()
