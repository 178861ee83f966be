#!/usr/bin/env python3
"""Fail on router violations or negative slack of a routed level that signoff/pending does not list."""

import argparse
import re
import sys
from pathlib import Path


def pending_rows(path):
    rows = {}
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                rows[words[0]] = line
    return rows


def matching(rows, level, check):
    return [key for key in rows if re.fullmatch(key.replace("*", ".*"), f"{level}:{check}")]


def covered_count(rows, level):
    """The largest router violation count that a LEVEL:routing row names, or None."""
    figures = []
    for key in matching(rows, level, "routing"):
        match = re.search(r"\b(\d[\d,]*)\s+violations?\b", rows[key])
        if match:
            figures.append((int(match.group(1).replace(",", "")), key))
    return max(figures) if figures else None


def bound(text, check):
    match = re.search(rf"\b{check}\s+([+-]?\d+(?:\.\d+)?)\s*ps\b", text)
    if not match:
        return None
    figure = float(match.group(1))
    # a met hold figure in a row is a note, never a bound
    if check == "hold" and figure >= 0:
        return None
    return figure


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
    # a routing row covers at most the count that it names
    cover = covered_count(rows, args.level)
    if cover is not None:
        listing = f"bound {cover[0]} in row {cover[1]}"
    elif matching(rows, args.level, "routing"):
        listing = f"row {matching(rows, args.level, 'routing')[0]} names no count, so it covers none"
    else:
        listing = "not listed"
    if count == 0:
        verdict = "met"
    elif count > 0 and cover is not None and count <= cover[0]:
        verdict = "covered"
    else:
        verdict = "FAIL"
        failures.append(f"{count} router violations, {listing}")
    print(f"{args.level}, {args.stage}: {count} router violations, {listing}: {verdict}")

    summary = level_build / "reports" / args.stage / "timing_summary.rpt"
    if not summary.exists():
        failures.append("no timing report of the routed level")
    else:
        figures = slacks(summary)
        keys = matching(rows, args.level, "slack")
        for check, value in figures.items():
            bounds = [(key, bound(rows[key], check)) for key in keys]
            bounds = [(key, figure) for key, figure in bounds if figure is not None]
            limit = bounds[0][1] if bounds else None
            if limit is not None:
                listing = f"bound {limit} ps in row {bounds[0][0]}"
            elif keys:
                sign = "negative " if check == "hold" else ""
                listing = f"row {keys[0]} gives no {sign}{check} figure in ps, so it covers none"
            else:
                listing = "not listed"

            if value is None:
                verdict = "FAIL"
                failures.append(f"no {check} figure in {summary}")
            elif value >= 0:
                verdict = "met"
            elif limit is not None and value >= limit:
                verdict = "covered"
            else:
                verdict = "FAIL"
                failures.append(f"{check} slack {value} ps, {listing}")
            print(f"{args.level}: {check} {value} ps, {listing}: {verdict}")

    for failure in failures:
        print(f"FAIL {args.level}: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
