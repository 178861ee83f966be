#!/usr/bin/env python3
"""Fail on router violations or negative slack of a routed level that signoff/pending does not list."""

import argparse
import re
import sys
from pathlib import Path


def pending_rows(path):
    rows = set()
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                rows.add(words[0])
    return rows


def listed(rows, level, check):
    return any(re.fullmatch(row.replace("*", ".*"), f"{level}:{check}") for row in rows)


def violations(report):
    path = Path(report)
    if not path.exists():
        return None
    return sum(1 for line in path.read_text().splitlines() if line.startswith("violation type"))


def slacks(summary):
    text = Path(summary).read_text()
    figures = {}
    for key, pattern in (("setup", r"wns max (-?[\d.]+)"), ("hold", r"worst slack min (-?[\d.]+)")):
        match = re.search(pattern, text)
        figures[key] = float(match.group(1)) if match else None
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", default="eco", help="routed stage: route or eco")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    level_build = Path(args.build) / args.level
    rows = pending_rows(args.pending)
    failures = []

    route_log = level_build / f"{args.stage}.log"
    if not route_log.exists() or "Complete detail routing" not in route_log.read_text():
        failures.append(f"the level was not routed to the end of its {args.stage} stage")
    count = violations(level_build / "reports" / f"{args.stage}_drc.rpt")
    if count is None:
        count = 0 if route_log.exists() and "violations are left" not in route_log.read_text() else -1
    print(f"{args.level}, {args.stage}: {count} router violations")
    if count != 0 and not listed(rows, args.level, "routing"):
        failures.append(f"{count} router violations")

    summary = level_build / "reports" / args.stage / "timing_summary.rpt"
    if not summary.exists():
        failures.append("no timing report of the routed level")
    else:
        figures = slacks(summary)
        print(f"{args.level}: setup {figures['setup']} ps, hold {figures['hold']} ps")
        for check, value in figures.items():
            if value is None:
                failures.append(f"no {check} figure in {summary}")
            elif value < 0 and not listed(rows, args.level, "slack"):
                failures.append(f"{check} slack {value} ps")

    for failure in failures:
        print(f"FAIL {args.level}: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
