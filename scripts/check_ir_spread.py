#!/usr/bin/env python3
"""Static drop of the top with each slice's current spread along its own supply pin shapes.

The drop analysis draws a hardened block's current at the middle of each of its pin shapes, so a
slice's power enters the top's grid on three lines: its middle, where the full-width M6 straps
have theirs, and its two edges, where the short pieces lie. Here each M6 supply shape of the
slice's abstract is cut into short pieces, so that the same analysis draws the current along
the whole straps.
"""

import argparse
import csv
import gzip
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

# ohms a square or a cut; the kit's LEF states none, and M8, M9 and the pad layer take M7's
RESISTANCE = {
    "M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.380, "M7": 0.401,
    "M8": 0.401, "M9": 0.401, "Pad": 0.401,
    "V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3, "V9": 6.3,
}


def split_pins(source, target, piece):
    """Copy a LEF, cutting each M6 supply pin rectangle longer than two pieces into pieces."""
    lines = []
    pin = layer = None
    cuts = 0
    for line in Path(source).read_text().splitlines(keepends=True):
        if match := re.match(r"\s*PIN (\S+)", line):
            pin = match[1]
        if match := re.match(r"\s*LAYER (\S+)", line):
            layer = match[1]
        match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match and pin in ("VDD", "VSS") and layer == "M6":
            left, bottom, right, top = map(float, match.groups()[1:])
            count = int((right - left) // piece) if right - left > 2 * piece else 1
            for index in range(count):
                start = left + index * (right - left) / count
                end = left + (index + 1) * (right - left) / count
                lines.append(f"{match[1]}RECT {start:.3f} {bottom} {end:.3f} {top} ;\n")
            cuts += count - 1
            continue
        lines.append(line)
    Path(target).write_text("".join(lines))
    return cuts


def supply_volts(libraries):
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            if match := re.search(r"\bnom_voltage\s*:\s*([\d.]+)", stream.read()):
                return float(match[1])
    raise SystemExit("no Liberty file states its nom_voltage")


def instance_powers(run, slice_run, config):
    """{instance: watts} as the sign-off run measured them, with each macro's added estimate and each slice's own run."""
    rows = (Path(run) / "power" / "instances.tsv").read_text().splitlines()[1:]
    cells = {}
    powers = {}
    for row in rows:
        name, cell, *_, total = row.split("\t")
        cells[name] = cell
        powers[name] = float(total)
    for master, milliwatts in config.get("power", {}).get("macro_mw", {}).items():
        for name, cell in cells.items():
            if cell == master:
                powers[name] += milliwatts / 1e3
    report = json.loads((Path(slice_run) / "report.json").read_text())
    slice_mw = report["figures"].get("power_mw")
    if not slice_mw:
        raise SystemExit(f"{slice_run}/report.json has no power_mw figure of the slice")
    slices = [name for name, cell in cells.items() if cell == "msc_slice"]
    for name in slices:
        powers[name] = slice_mw / 1e3
    return powers, slices, slice_mw


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="the top's sign-off run folder")
    parser.add_argument("--slice-run", required=True, help="the slice's sign-off run folder")
    parser.add_argument("--build", default="build")
    parser.add_argument("--config", default="signoff/phoebe_msc.toml")
    parser.add_argument("--limits", default="signoff/phoebe_msc.limits.toml")
    parser.add_argument("--piece", type=float, default=1.8, help="length of a pin piece in um")
    parser.add_argument("--whole", action="store_true", help="keep the slice's pin shapes whole")
    parser.add_argument("--out", default="build/ir_spread")
    args = parser.parse_args()

    config = tomllib.loads(Path(args.config).read_text())
    limit = tomllib.loads(Path(args.limits).read_text())["limits"]["ir_drop_pct"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    build = Path(args.build)

    slice_lef = build / "msc_slice" / "views" / "msc_slice.lef"
    spread_lef = out / "msc_slice_spread.lef"
    cuts = 0 if args.whole else split_pins(slice_lef, spread_lef, args.piece)
    if args.whole:
        spread_lef.write_text(slice_lef.read_text())

    powers, slices, slice_mw = instance_powers(args.run, args.slice_run, config)
    power_file = out / "powers.tsv"
    power_file.write_text("".join(f"{name}\t{watts}\n" for name, watts in powers.items()))
    volts = supply_volts(os.environ["TYPICAL_LIBS"].split())
    lefs = [os.environ["TECH_LEF"], *os.environ["CELL_LEFS"].split(), *os.environ["MACRO_LEFS"].split(), str(spread_lef)]
    print(f"slices {', '.join(slices)} at {slice_mw:.1f} mW each, their M6 supply shapes cut {cuts} times; "
          f"{sum(powers.values()) * 1e3:.1f} mW in all at {volts} V")

    failed = []
    for net, points in config["power"]["sources"].items():
        voltages = out / f"{net}.voltage.csv"
        environment = os.environ | {
            "IR_LEFS": " ".join(lefs), "IR_DEF": str(build / "phoebe_msc" / "final.def"),
            "IR_OHMS": " ".join(f"{layer} {ohms}" for layer, ohms in RESISTANCE.items()),
            "IR_VOLTS": str(volts), "IR_POWERS": str(power_file), "IR_NET": net,
            "IR_SOURCES": " ".join("{" + " ".join(map(str, point)) + "}" for point in points),
            "IR_VOLTAGES": str(voltages),
        }
        log = out / f"{net}.log"
        with open(log, "w") as stream:
            done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/ir_spread.tcl"],
                                  env=environment, stdout=stream, stderr=subprocess.STDOUT)
        if done.returncode != 0 or not voltages.exists():
            failed.append(f"{net}: the analysis did not finish, see {log}")
            continue
        with open(voltages) as stream:
            rows = list(csv.DictReader(stream))
        drop, row = max(((abs(float(row["Voltage"]) - (volts if net == "VDD" else 0.0)), row) for row in rows),
                        key=lambda entry: entry[0])
        share = 100 * drop / volts
        status = "pass" if share <= limit else "FAIL"
        print(f"{status} {net}: {share:.3f}% (at most {limit}), {drop * 1e3:.2f} mV at {row['Instance']} "
              f"({row['X location']}, {row['Y location']})")
        if share > limit:
            failed.append(f"{net} drops {share:.3f}%")

    if failed:
        print("FAIL " + "; ".join(failed))
        return 1
    print("PASS static drop with the slices' current spread along their pin shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
