#!/usr/bin/env python3
"""Static IR drop of each level and of both together, from the sign-off runs."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ["cdr_chan", "cdr_top"]
RAILS = ["VDD", "VSS"]
LIMIT_LEVEL = 1.5
LIMIT_ALL = 3.0
ITEM = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$")


def drops(report):
    """Percent, limit, millivolts and place of the worst drop on each rail."""
    data = json.loads(Path(report).read_text())
    check = data["checks"]["ir"]
    if check["status"] != "pass":
        raise ValueError(f"{report}: the ir check did not pass ({check['status']})")
    found = {}
    for item in check["items"]:
        rail = item["name"].removeprefix("drop/")
        match = ITEM.match(item["text"])
        if not match:
            raise ValueError(f"{report}: unread item {item['name']}: {item['text']}")
        found[rail] = (float(match[1]), float(match[2]), float(match[3]), match[4], match[5], match[6])
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise ValueError(f"{report}: no drop item for {', '.join(missing)}")
    return found, check["notes"]


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git checkout)"
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True).stdout
    return head + (", with uncommitted changes" if changes.strip() else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", required=True, metavar="LEVEL=REPORT",
                        help="a level's sign-off report.json, once for each level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reports = dict(entry.split("=", 1) for entry in args.report)
    if sorted(reports) != sorted(LEVELS):
        raise ValueError(f"reports given for {sorted(reports)}, needed for {LEVELS}")
    figures = {level: drops(reports[level]) for level in LEVELS}

    lines = ["Static IR drop", "==============", "", f"Commit {commit()}.", "",
             "Written by scripts/ir_report.py from the ir check of each level's sign-off run",
             "(" + ", ".join(reports[level] for level in LEVELS) + "), static, with the",
             "activity of the testbench's throughput workload. The drops of the two levels",
             "add, because each partition is fed through the top's grid.", "",
             "======== ==== ======= ====== ======= ============================",
             "Level    Rail Drop %  Limit  mV      Worst point",
             "======== ==== ======= ====== ======= ============================"]
    failed = []
    for level in LEVELS:
        for rail in RAILS:
            percent, limit, millivolts, where, x, y = figures[level][0][rail]
            lines.append(f"{level:8s} {rail:4s} {percent:7.3f} {LIMIT_LEVEL:6.1f} {millivolts:7.3f} {where} ({x}, {y})")
            if percent > LIMIT_LEVEL:
                failed.append(f"{level} {rail} {percent:.3f}% over {LIMIT_LEVEL}%")
    for rail in RAILS:
        total = sum(figures[level][0][rail][0] for level in LEVELS)
        millivolts = sum(figures[level][0][rail][2] for level in LEVELS)
        lines.append(f"{'in all':8s} {rail:4s} {total:7.3f} {LIMIT_ALL:6.1f} {millivolts:7.3f} sum of the two levels")
        if total > LIMIT_ALL:
            failed.append(f"{rail} {total:.3f}% in all over {LIMIT_ALL}%")
    lines.append("======== ==== ======= ====== ======= ============================")
    lines.append("")
    for level in LEVELS:
        for note in figures[level][1]:
            lines.append(f"{level}: {note}.")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failed:
        print(f"FAIL {failure}")
    print("IR REPORT FAIL" if failed else "IR REPORT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KeyError, ValueError, OSError, json.JSONDecodeError) as error:
        # A report that cannot be read fails as the check itself would.
        print(f"IR REPORT FAIL: could not run: {error}")
        sys.exit(2)
