#!/usr/bin/env python3
"""Boundary timing through the partition views against flat timing"""

import argparse
import os
import sys

# Allow 12 ps between a view and flat timing
# A view folds the partition's clock tree and its path to a pin into one
# table of each arc, which gave up to 4 ps on the worst paths of release 1.1.
# It was also timed on the router's extraction, whose vias have other
# resistances than sign-off's, which flat timing reads: 8 ps on revision B's
# requantizer outputs. The 23 ps by which port drivers once raised a view's
# hold stay well outside.
TOLERANCE_PS = 12.0

CHECKS = {"slow": "setup", "fast": "hold"}
GROUPS = ("inputs", "outputs")
FIELDS = {
    "session": 2, "unit": 1, "input": 4, "view": 2, "unannotated": 1, "reference": 2,
    "group": 7, "worst": 8, "end": 0,
}


class Unreadable(Exception):
    pass


def number_of(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no number")


def read_session(folder, session, corner):
    """The figures of one session, from its folder's result and status"""
    # Check the session's status
    status_path = os.path.join(folder, "status")
    log_path = os.path.join(folder, "session.log")
    try:
        status = open(status_path).read().strip()
    except OSError:
        raise Unreadable(f"{status_path}: the {session} session at the {corner} corner left no status")
    if status != "0":
        errors = []
        if os.path.exists(log_path):
            errors = [line.rstrip() for line in open(log_path) if line.startswith("Error")]
        raise Unreadable(f"the {session} session at the {corner} corner ended with status {status}"
                         + (f": {errors[-1]}" if errors else ""))

    # Read the result lines
    path = os.path.join(folder, "result.txt")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["session", session, corner]:
        raise Unreadable(f"{path}: the file is not of the {session} session at the {corner} corner")
    result = {"references": {}, "clock_pins": {}, "groups": {}, "worst": {}}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind, values = fields[0], fields[1:]
        where = f"{path}:{number}"
        if kind == "clock_pins":
            if len(values) < 2:
                raise Unreadable(f"{where}: a clock_pins line names no instance")
            result["clock_pins"][(values[0], values[1])] = tuple(values[2:])
            continue
        if kind not in FIELDS or len(values) != FIELDS[kind]:
            raise Unreadable(f"{where}: '{line}' could not be read")
        if kind == "unit" and values != ["ps"]:
            raise Unreadable(f"{where}: times are in {values[0]}, not ps")
        if kind == "reference":
            result["references"][values[0]] = values[1]
        elif kind == "group":
            level, group, check, clock, slack, start, end = values
            result["groups"].setdefault((level, group, check), []).append((clock, number_of(slack, where), start, end))
        elif kind == "worst":
            level, group, check, count, slack, clock, start, end = values
            key = (level, group, check)
            if key in result["worst"]:
                raise Unreadable(f"{where}: a second worst path of {' '.join(key)}")
            result["worst"][key] = {"pins": int(number_of(count, where)), "slack": number_of(slack, where),
                                    "clock": clock, "start": start, "end": end}
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path}: the file does not end, so the session stopped early")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="label of the check, such as rev_a")
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--session", nargs=3, action="append", default=[], metavar=("KIND", "CORNER", "FOLDER"),
                        help="folder of one session: flat or views, at the slow or the fast corner")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="largest difference in ps")
    arguments = parser.parse_args()

    # Read every session
    label = f"timing {arguments.name}"
    print(f"{label}: views and flat timing may differ by {arguments.tolerance:g} ps", flush=True)
    try:
        sessions = {}
        for kind, corner, folder in arguments.session:
            if kind not in ("flat", "views") or corner not in CHECKS:
                raise Unreadable(f"no session {kind} at the {corner} corner is known")
            sessions[(kind, corner)] = read_session(folder, kind, corner)
        corners = sorted({corner for _, corner in sessions}, reverse=True)
        for corner in corners:
            for kind in ("flat", "views"):
                if (kind, corner) not in sessions:
                    raise Unreadable(f"no {kind} session at the {corner} corner was given")
    except Unreadable as error:
        print(f"{label}: cannot compare, {error}")
        return 2
    if not corners:
        print(f"{label}: cannot compare, no sessions were given")
        return 2

    # Compare each corner's sessions
    failures = []
    for corner in corners:
        flat, views = sessions[("flat", corner)], sessions[("views", corner)]
        check = CHECKS[corner]

        # Check the references and clock pins
        if flat["references"] != views["references"]:
            failures.append(f"{corner}: the sessions count budgets from other registers")
            print(f"{label}: {corner}: reference registers differ, "
                  f"flat {flat['references']}, views {views['references']}")
        if flat["clock_pins"] != views["clock_pins"]:
            failures.append(f"{corner}: the sessions find other clock pins")
            print(f"{label}: {corner}: clock pins differ, flat {flat['clock_pins']}, views {views['clock_pins']}")

        for level in arguments.partitions:
            for group in GROUPS:
                # Compare the worst paths
                key = (level, group, check)
                name = f"{level} {group} {corner} {check}"
                missing = [kind for kind, result in (("flat", flat), ("views", views)) if key not in result["worst"]]
                if missing:
                    print(f"{label}: {name}: no worst path in the {' and '.join(missing)} session")
                    failures.append(f"{name}: missing")
                    continue
                figures = flat["worst"][key], views["worst"][key]
                difference = figures[1]["slack"] - figures[0]["slack"]
                verdict = "PASS" if abs(difference) <= arguments.tolerance else "FAIL"
                if figures[0]["pins"] != figures[1]["pins"]:
                    verdict = "FAIL"
                print(f"{label}: {name}: flat {figures[0]['slack']:.1f} ps, views {figures[1]['slack']:.1f} ps, "
                      f"difference {difference:+.1f} ps, {figures[0]['pins']} and {figures[1]['pins']} pins, {verdict}")
                for kind, figure in zip(("flat", "views"), figures):
                    print(f"  {kind:5} {figure['clock']}: {figure['start']} to {figure['end']}")

                # Show each clock's worst path
                # These figures are not judged: one clock's worst path may
                # differ by more than the worst of all.
                by_clock = {kind: {clock: slack for clock, slack, _, _ in result["groups"].get(key, [])}
                            for kind, result in (("flat", flat), ("views", views))}
                clocks = sorted(set(by_clock["flat"]) | set(by_clock["views"]))
                shown = []
                for clock in clocks:
                    values = [by_clock[kind].get(clock) for kind in ("flat", "views")]
                    if None in values:
                        shown.append(f"{clock} only in the {'flat' if values[1] is None else 'views'} session")
                    else:
                        shown.append(f"{clock} {values[0]:.1f}/{values[1]:.1f}")
                print(f"  by clock, flat/views ps: {', '.join(shown)}")
                if verdict == "FAIL":
                    failures.append(name)

    # Write the verdict
    if failures:
        print(f"{label}: FAIL, {len(failures)} differ: {'; '.join(failures)}")
        return 1
    print(f"{label}: PASS, every pin group within {arguments.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
