#!/usr/bin/env python3
"""Writes the worst path of each sign-off timing report of one database: setup
in the func and shift modes at the slow corner, hold in both modes at the fast
corner. Each is named by its start and end point and path group, followed by
the path as the report gives it. A missing report, a report without paths or
a path without start point, end point, group or slack fails."""
import argparse
import os
import re
import sys

REPORTS = (
    ("func", "slow_1p08V_125C", "setup"),
    ("shift", "slow_1p08V_125C", "setup"),
    ("func", "fast_1p32V_m40C", "hold"),
    ("shift", "fast_1p32V_m40C", "hold"),
)
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


def fail(message):
    sys.exit(f"FAIL path excerpts: {message}")


def paths_of(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    lines = open(path).read().splitlines()
    starts = [number for number, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        fail(f"{path} holds no path")
    found = []
    for index, first in enumerate(starts):
        last = starts[index + 1] if index + 1 < len(starts) else len(lines)
        block = lines[first:last]
        fields = {}
        for line in block:
            for key in ("Startpoint", "Endpoint", "Path Group"):
                if line.startswith(key + ":"):
                    fields.setdefault(key, line.split(":", 1)[1].strip())
        slack_lines = [number for number, line in enumerate(block) if SLACK.match(line)]
        missing = [key for key in ("Startpoint", "Endpoint", "Path Group") if key not in fields]
        if missing or len(slack_lines) != 1:
            fail(f"{path}, path at line {first + 1}: no {', '.join(missing) or 'single slack line'}")
        slack = float(SLACK.match(block[slack_lines[0]]).group(1))
        found.append((slack, fields, block[:slack_lines[0] + 1]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="the sign-off's output folder of one database")
    parser.add_argument("--label", required=True, help="the database and run named in the heading")
    args = parser.parse_args()

    worst = []
    for mode, corner, check in REPORTS:
        report = os.path.join(args.signoff, "timing", mode, corner, f"{check}.rpt")
        slack, fields, block = min(paths_of(report), key=lambda item: item[0])
        worst.append((mode, corner, check, slack, fields, block))

    print(f"WORST PATHS, {args.label} (written by scripts/path_excerpts.py from the sign-off's timing reports)")
    print(f"{'mode':6} {'corner':16} {'check':6} {'slack_ns':>9}  group, start point -> end point")
    for mode, corner, check, slack, fields, _ in worst:
        print(f"{mode:6} {corner:16} {check:6} {slack:+9.4f}  {fields['Path Group']}, "
              f"{fields['Startpoint']} -> {fields['Endpoint']}")
    for mode, corner, check, slack, fields, block in worst:
        print()
        print(f"--- {check}, {mode}, {corner}: {slack:+.4f} ns")
        print("\n".join(line.rstrip() for line in block))


if __name__ == "__main__":
    main()
