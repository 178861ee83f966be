#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

UPRIGHT = {"N", "FN", "S", "FS"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2).strip("{}\"")
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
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
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set(), "wire_layers": set()}
    section = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                body = []
                for inner in lines:
                    if inner.strip().startswith("END " + section):
                        break
                    body.append(inner)
                parse_section(design, section, body)
    return design


def parse_section(design, section, body):
    for text in statements(body):
        if not text.startswith("-"):
            continue
        words = text.split()
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            entry = {"master": words[2], "placed": bool(place)}
            if place:
                entry.update(x=int(place.group(2)), y=int(place.group(3)), orient=place.group(4))
            design["components"][name] = entry
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            special = "+ SPECIAL" in text or "USE POWER" in text or "USE GROUND" in text
            if layer and place and not special:
                design["pins"][name] = {"layer": layer.group(1), "x": int(place.group(2)), "y": int(place.group(3))}
        elif section == "NETS":
            pins = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
            design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", text):
                design["wire_layers"].add(layer)
        elif section == "SPECIALNETS":
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", text):
                design["special_layers"].add(layer)


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


def core_box(design, settings):
    margin = round(float(settings["core_margin"]) * design["dbu"])
    x0, y0, x1, y1 = design["die"]
    return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)


def check_utilization(check, design, sizes, classes, settings, level):
    dbu = design["dbu"]
    x0, y0, x1, y1 = core_box(design, settings)
    core_area = (x1 - x0) * (y1 - y0) / dbu / dbu
    used = 0.0
    for name, entry in design["components"].items():
        master = entry["master"]
        if master not in sizes:
            check.expect(False, f"no LEF size for {master}")
            continue
        if "SPACER" in classes.get(master, "") or master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = used / core_area
    print(f"utilization {100 * utilization:.1f}% of a {core_area:.0f} um2 core")
    if level == "msc_slice":
        start = float(settings["core_utilization"])
        check.expect(abs(start - 0.66) < 1e-6, f"start utilization is set to {start}, the target is 0.66")
        check.expect(utilization >= start - 0.03, f"utilization {100 * utilization:.1f}% is under the start of {100 * start:.0f}%")
    check.expect(utilization <= 0.90, f"utilization {100 * utilization:.1f}% is over 90%")


def macro_boxes(design, sizes, classes):
    boxes = {}
    for name, entry in design["components"].items():
        if classes.get(entry["master"], "").startswith("BLOCK") and entry["placed"]:
            width, height = sizes[entry["master"]]
            dbu = design["dbu"]
            if entry["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes[name] = (entry["x"], entry["y"], entry["x"] + round(width * dbu), entry["y"] + round(height * dbu))
    return boxes


def check_macros(check, design, sizes, classes, settings):
    boxes = macro_boxes(design, sizes, classes)
    for name, entry in design["components"].items():
        if name in boxes:
            check.expect(entry["orient"] in UPRIGHT, f"macro {name} is turned ({entry['orient']}); only R0, MY, MX and R180 are allowed")
    dbu = design["dbu"]
    halo = round(float(settings["macro_halo"]) * dbu)
    cells = [(name, entry) for name, entry in design["components"].items()
             if name not in boxes and entry["placed"] and entry["master"] in sizes]
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            overlap = a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
            check.expect(not overlap, f"macros {first} and {second} overlap")
    intruders = 0
    for name, entry in cells:
        if classes.get(entry["master"], "") == "CORE WELLTAP":
            continue
        width, height = sizes[entry["master"]]
        cx = entry["x"] + width * dbu / 2
        cy = entry["y"] + height * dbu / 2
        for box in boxes.values():
            if box[0] - halo < cx < box[2] + halo and box[1] - halo < cy < box[3] + halo:
                intruders += 1
                break
    check.expect(intruders == 0, f"{intruders} cells lie inside a macro's keep-out")
    return boxes


def edge_of(design, pin):
    x0, y0, x1, y1 = design["die"]
    tolerance = 200
    if abs(pin["y"] - y1) <= tolerance:
        return "north"
    if abs(pin["y"] - y0) <= tolerance:
        return "south"
    if abs(pin["x"] - x0) <= tolerance:
        return "west"
    if abs(pin["x"] - x1) <= tolerance:
        return "east"
    return "inside"


def check_slice_pins(check, design, boxes, settings):
    x0, y0, x1, y1 = design["die"]
    for name, pin in design["pins"].items():
        side = edge_of(design, pin)
        wanted = "south" if name.startswith("dram_") else "north"
        check.expect(side == wanted, f"pin {name} is on the {side} edge, not the {wanted}")
    clock = design["pins"].get("clk")
    if check.expect(clock is not None, "no clock pin"):
        check.expect(abs(clock["x"] - (x0 + x1) / 2) <= 0.05 * (x1 - x0), "the clock pin is not at the middle of the north edge")
    width = (x1 - x0) / design["dbu"]
    height = (y1 - y0) / design["dbu"]
    check.expect(0.75 <= width / height <= 1.34, f"the slice is {width:.1f} x {height:.1f} um, not roughly square")
    for row, prefix in (("u_rbuf", "rbuf"), ("u_wbuf", "wbuf")):
        members = [box for name, box in boxes.items() if name.startswith(row)]
        check.expect(len(members) == int(settings["macros_per_row"]), f"{len(members)} macros in the {prefix} row")
    rbuf = [box[1] for name, box in boxes.items() if name.startswith("u_rbuf")]
    wbuf = [box[1] for name, box in boxes.items() if name.startswith("u_wbuf")]
    if rbuf and wbuf:
        check.expect(len(set(rbuf)) == 1 and len(set(wbuf)) == 1, "the buffer macros do not stand in two straight rows")
        check.expect(min(rbuf) > max(wbuf), "the return buffer row is not above the write buffer row")
        check.expect(max(rbuf) < (y0 + y1) / 2, "the macro rows are not in the south half")


def check_top_pins(check, design, boxes, settings):
    x0, y0, x1, y1 = design["die"]
    center = (x0 + x1) / 2
    pins = design["pins"]
    for name, pin in pins.items():
        side = edge_of(design, pin)
        if name.startswith("fab"):
            wanted = "north"
        elif name.startswith("dram"):
            wanted = "south"
        else:
            wanted = "west"
        check.expect(side == wanted, f"pin {name} is on the {side} edge, not the {wanted}")
        if name.startswith("fab0_"):
            check.expect(pin["x"] < center, f"pin {name} is not in the west half")
            mirror = pins.get("fab1_" + name[5:])
            if check.expect(mirror is not None, f"no mirror of {name}"):
                check.expect(abs((pin["x"] - x0) - (x1 - mirror["x"])) <= 60, f"{name} and its port 1 mirror are not symmetric")
    slices = sorted((box[0], name) for name, box in boxes.items() if name.startswith("u_slice"))
    order = [name for _, name in slices]
    check.expect(order == [f"u_slice{index}" for index in range(len(order))], f"slices stand in the order {order}")
    channel_limit = 10.0 * design["dbu"]
    for (left, first), (right, second) in zip(slices, slices[1:]):
        gap = right - boxes[first][2]
        check.expect(0 <= gap <= channel_limit, f"the channel between {first} and {second} is {gap / design['dbu']:.2f} um")
    for name, pin in pins.items():
        match = re.match(r"dram(\d)_", name)
        if match and f"u_slice{match.group(1)}" in boxes:
            box = boxes[f"u_slice{match.group(1)}"]
            check.expect(box[0] <= pin["x"] <= box[2], f"pin {name} is not below its slice")
    width = (x1 - x0) / design["dbu"]
    height = (y1 - y0) / design["dbu"]
    check.expect(2.5 <= width / height <= 3.5, f"the die is {width:.1f} x {height:.1f} um, not about 3:1")


def trace_chains(check, design, settings):
    nets = design["nets"]
    components = design["components"]
    loads = {}
    driver_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
            driver_net[(inst, pin)] = net
    scan_flops = {name for name, entry in components.items() if entry["master"].startswith("SDFH")}

    # a chain that ends at the far end of the strip reaches its west pin through a dozen repeaters
    def next_flops(net, depth=0):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
            elif inst in scan_flops and pin == "SI":
                found.append((inst, "SI"))
            elif depth < 32 and PASS_THROUGH.match(components.get(inst, {}).get("master", "")) and pin == "A":
                output = driver_net.get((inst, "Y"))
                if output:
                    found.extend(next_flops(output, depth + 1))
        return found

    chains = int(settings["scan_chains"])
    first = int(settings["scan_first_port"])
    seen = set()
    lengths = []
    for chain in range(first, first + chains):
        port = f"scan_in[{chain}]"
        net = next((name for name, pins in nets.items() if ("PIN", port) in pins), None)
        if not check.expect(net is not None, f"{port} drives nothing"):
            continue
        length = 0
        ended = None
        while True:
            steps = [step for step in next_flops(net) if step[0] != "PIN" or step[1].startswith("scan_out")]
            flops = [step for step in steps if step[0] != "PIN"]
            outputs = [step[1] for step in steps if step[0] == "PIN"]
            if outputs:
                ended = outputs[0]
                break
            if len(flops) != 1:
                check.expect(False, f"chain from {port} breaks after {length} flops ({len(flops)} scan loads)")
                break
            flop = flops[0][0]
            if flop in seen:
                check.expect(False, f"chain from {port} loops at {flop}")
                break
            seen.add(flop)
            length += 1
            net = driver_net.get((flop, "QN"))
            if net is None:
                check.expect(False, f"{flop} drives no chain")
                break
        if ended:
            check.expect(ended == f"scan_out[{chain}]", f"chain from {port} ends on {ended}")
            lengths.append(length)
    missing = len(scan_flops - seen)
    check.expect(missing == 0, f"{missing} scan flops are on no chain")
    if lengths:
        print(f"scan: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {len(seen)} in all")
        check.expect(len(lengths) == chains, f"{len(lengths)} chains, the target is {chains}")
        check.expect(max(lengths) - min(lengths) <= 1, f"chains are not balanced: {min(lengths)} to {max(lengths)}")


def check_layers(check, design, settings, level):
    top = settings["top_routing_layer"]
    wanted = {"msc_slice": "M6", "phoebe_msc": "M7"}[level]
    check.expect(top == wanted, f"the top routing layer is set to {top}, the target is {wanted}")
    limit = LAYER_ORDER.index(wanted)
    for name, pin in design["pins"].items():
        check.expect(LAYER_ORDER.index(pin["layer"]) <= limit, f"pin {name} is on {pin['layer']}, above {wanted}")
    for layer in design["wire_layers"]:
        check.expect(LAYER_ORDER.index(layer) <= limit, f"signal wires on {layer}, above {wanted}")
    supply_top = {"msc_slice": "M6", "phoebe_msc": "M9"}[level]
    if design["special_layers"]:
        highest = max(design["special_layers"], key=LAYER_ORDER.index)
        check.expect(highest == supply_top, f"the grid ends on {highest}, the target is {supply_top}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["msc_slice", "phoebe_msc"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", help="default: flow/settings/LEVEL.tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings or f"flow/settings/{args.level}.tcl")
    sizes, classes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    check = Check()

    check_utilization(check, design, sizes, classes, settings, args.level)
    boxes = check_macros(check, design, sizes, classes, settings)
    if args.level == "msc_slice":
        check_slice_pins(check, design, boxes, settings)
    else:
        check_top_pins(check, design, boxes, settings)
    trace_chains(check, design, settings)
    check_layers(check, design, settings, args.level)

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"{check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
