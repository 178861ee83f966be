#!/usr/bin/env python3
"""Write the kit's RVT cell models once for every Vt flavour that a netlist uses."""

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")

# Flop and latch outputs change 20 ps after the clock. With the specify blocks off every gate has zero
# delay, and a flop at the end of a deeper clock branch could otherwise take data launched at the same edge.
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
CLOCK_TO_OUTPUT = "0.02"

BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, type=pathlib.Path, help="folder of the kit's verilog models")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    sources = sorted(args.cells.glob("asap7sc7p5t_*_RVT_*.v")) + [args.cells / "empty.v"]
    if len(sources) < 6:
        sys.exit(f"cell models: too few model files in {args.cells}")

    primitives = {}
    modules = {}
    for source in sources:
        text = source.read_text()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith("_ASAP7_75t_R"):
                modules[name] = match.group(0)

    output = ["`timescale 1ns/10ps", ""]
    output.extend(primitives.values())
    for name, body in sorted(modules.items()):
        base = name[: -len("_R")]
        if SEQUENTIAL.match(base):
            body, count = OUTPUT_BUFFER.subn(rf"\1buf #({CLOCK_TO_OUTPUT}) (\2, \3);", body)
            if count != 1:
                sys.exit(f"cell models: no single output buffer in {name}")
        for flavour in FLAVOURS:
            output.append(body.replace(name, f"{base}_{flavour}", 1))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n\n".join(output) + "\n")
    print(f"cell models: {len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
