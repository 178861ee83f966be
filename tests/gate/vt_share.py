#!/usr/bin/env python3
"""Vt mix and utilization of routed levels, read from their DEF and the LEF views."""

import argparse
import re
import sys
from pathlib import Path

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
SLVT_LIMIT = 0.35
START_UTILIZATION = 0.66


def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words == ["END", macro]:
                macro = None
    return sizes, classes


def read_def(path):
    """Masters of the placed components and the core box from the rows."""
    masters = {}
    dbu = None
    rows = []
    section = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section:
                if line.startswith("END COMPONENTS"):
                    section = False
                    continue
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if words and words[0] == "-":
                    masters[words[2]] = masters.get(words[2], 0) + 1
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                break
    if dbu is None or not rows or not masters:
        sys.exit(f"vt share: {path} has no units, rows or components")
    return masters, dbu, rows


def kind_of(master, classes):
    lef_class = classes.get(master)
    if lef_class is None:
        return None
    if lef_class.startswith("BLOCK"):
        return "block"
    if master.startswith("DECAP"):
        return "decap"
    if lef_class == "CORE WELLTAP" or master.startswith("TAPCELL"):
        return "tap"
    if lef_class == "CORE SPACER" or master.startswith("FILLER"):
        return "fill"
    return "cell"


def measure(name, path, sizes, classes):
    masters, dbu, rows = read_def(path)
    counts = {"R": 0, "L": 0, "SL": 0}
    skipped = {"fill": 0, "tap": 0, "decap": 0, "block": 0}
    cell_area = 0.0
    block_area = 0.0
    problems = []
    for master, count in masters.items():
        kind = kind_of(master, classes)
        if kind is None:
            problems.append(f"{name}: no LEF view of {master}")
            continue
        if kind in skipped:
            skipped[kind] += count
            if kind == "block":
                block_area += count * sizes[master]
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            problems.append(f"{name}: {master} has no Vt flavour in its name")
            continue
        counts[flavour.group(1)] += count
        cell_area += count * sizes[master]

    heights = sorted({row[1] for row in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    width = max(row[2] for row in rows) - min(row[0] for row in rows)
    core_area = width * (heights[-1] + row_height - heights[0]) / dbu / dbu
    total = sum(counts.values())
    return {"name": name, "counts": counts, "skipped": skipped, "cells": total,
            "cell_area": cell_area, "block_area": block_area, "core_area": core_area,
            "utilization": (cell_area + block_area) / core_area, "problems": problems}


def share(counts, flavour):
    total = sum(counts.values())
    return counts[flavour] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--slices", type=int, default=4)
    args = parser.parse_args()

    sizes, classes = read_lef(args.lef)
    levels = [measure("msc_slice", args.slice_def, sizes, classes),
              measure("phoebe_msc", args.top_def, sizes, classes)]
    block = {flavour: args.slices * levels[0]["counts"][flavour] + levels[1]["counts"][flavour]
             for flavour in ("R", "L", "SL")}

    problems = []
    print(f"{'level':<22}{'cells':>9}{'SLVT':>9}{'LVT':>9}{'RVT':>7}{'SLVT %':>8}"
          f"{'fill':>8}{'tap':>7}{'decap':>8}{'util %':>8}")
    for level in levels:
        counts, skipped = level["counts"], level["skipped"]
        print(f"{level['name']:<22}{level['cells']:>9}{counts['SL']:>9}{counts['L']:>9}{counts['R']:>7}"
              f"{100 * share(counts, 'SL'):>8.1f}{skipped['fill']:>8}{skipped['tap']:>7}{skipped['decap']:>8}"
              f"{100 * level['utilization']:>8.1f}")
        problems.extend(level["problems"])
    print(f"{'block, ' + str(args.slices) + ' slices':<22}{sum(block.values()):>9}{block['SL']:>9}{block['L']:>9}"
          f"{block['R']:>7}{100 * share(block, 'SL'):>8.1f}")
    for level in levels:
        print(f"{level['name']}: {level['cell_area']:.0f} um2 of cells and {level['block_area']:.0f} um2 of macros "
              f"in a core of {level['core_area']:.0f} um2")
    print(f"msc_slice: utilization {100 * levels[0]['utilization']:.1f}%, "
          f"{100 * START_UTILIZATION:.0f}% at the start of the floorplan")

    for name, counts in [(level["name"], level["counts"]) for level in levels] + [("block", block)]:
        if share(counts, "SL") > SLVT_LIMIT:
            problems.append(f"{name}: SLVT share {100 * share(counts, 'SL'):.1f}% is over {100 * SLVT_LIMIT:.0f}%")
    for text in problems:
        print(f"vt share: {text}")
    if problems:
        print(f"VT FAIL: {len(problems)} problem(s)")
        sys.exit(1)
    print("VT PASS")


if __name__ == "__main__":
    main()
