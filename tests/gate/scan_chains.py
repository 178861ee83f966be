#!/usr/bin/env python3
"""Scan chains of a routed level: trace them in the netlist, then check a shift simulation against them."""

import argparse
import json
import random
import re
import sys
import pathlib

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
OFF_CHAIN = "u_reset_sync."
LEVELS = {"msc_slice": (32, 0), "phoebe_msc": (16, 128)}
SLICE_CHAINS = 32


class Level:
    """Connectivity of one module, with assigned nets merged."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        self.outputs = {}
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    self.loads.setdefault(self.find(net), []).append((name, pin, len(nets) - 1 - bit))
        self.ports = {}
        for port, direction in module.ports.items():
            if direction == "output":
                for net in netlist.port_bits(module, port):
                    self.ports.setdefault(self.find(net), []).append(net)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def pin_net(self, instance, pin, bit=0):
        nets = self.module.instances[instance][1].get(pin)
        if not nets:
            return None
        return self.find(nets[len(nets) - 1 - bit])

    def successors(self, net):
        """Scan inputs, block scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        stack = [(self.find(net), 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", int(port[9:-1]), inverted))
            for instance, pin, bit in self.loads.get(net, []):
                cell = self.module.instances[instance][0]
                if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = self.pin_net(instance, "Y")
                    if output:
                        stack.append((output, inverted ^ bool(INVERTER.match(cell))))
                elif pin == "SI" and SCAN_FLOP.match(cell):
                    found.append(("flop", instance, inverted))
                elif pin == "scan_in" and cell == "msc_slice":
                    found.append(("block", (instance, bit), inverted))
        return found


def trace_level(level, chains, first_port, blocks, own=True):
    """Chains of one level: flops in order, inversions and the block chains they pass through."""
    module = level.module
    results = []
    problems = []
    visited = set()
    for chain in range(chains):
        port = first_port + chain
        net = level.find(f"scan_in[{port}]")
        record = {"port": port, "flops": [], "inverted": 0, "length": 0, "through": None}
        while True:
            found = level.successors(net)
            if len(found) != 1:
                targets = ", ".join(f"{kind} {where}" for kind, where, _ in found) or "nothing"
                problems.append(f"chain {port}: after {len(record['flops'])} flops the scan path reaches {targets}")
                record["length"] = None
                break
            kind, where, inverted = found[0]
            record["inverted"] ^= inverted
            if kind == "port":
                if where != port:
                    problems.append(f"chain {port} ends at scan_out[{where}]")
                    record["length"] = None
                break
            if kind == "flop":
                if where in visited:
                    problems.append(f"chain {port}: flop {where} is on a chain already")
                    record["length"] = None
                    break
                visited.add(where)
                record["flops"].append(where)
                record["length"] += 1
                record["inverted"] ^= 1
                net = level.pin_net(where, "QN")
                continue
            instance, bit = where
            inner = blocks[bit]
            if inner["length"] is None:
                problems.append(f"chain {port}: chain {bit} of {instance} is broken")
                record["length"] = None
                break
            record["through"] = f"{instance} chain {bit}"
            record["length"] += inner["length"]
            record["inverted"] ^= inner["inverted"]
            net = level.pin_net(instance, "scan_out", bit)
        results.append(record)
    if not own:
        return results, problems, 0

    # every scan flop of the level on one chain, the chains balanced
    flops = sorted(name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell))
    missing = [name for name in flops if name not in visited]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    # only the reset synchronizer keeps flops without a scan input
    plain = sorted(name for name, (cell, _) in module.instances.items() if PLAIN_FLOP.match(cell))
    strays = [name for name in plain if not name.startswith(OFF_CHAIN)]
    if strays:
        problems.append(f"{len(strays)} flops without a scan input, first {strays[0]}")
    lengths = [len(record["flops"]) for record in results]
    base, extra = divmod(len(flops), chains)
    expected = sorted([base + 1] * extra + [base] * (chains - extra))
    if sorted(lengths) != expected:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} are not the balanced split of {len(flops)} flops "
                        f"into {chains} chains ({base} or {base + 1})")
    return results, problems, (len(flops), len(plain))


def trace(args):
    modules = {}
    for path in args.netlist:
        modules.update(netlist.read(path))
    chains, first_port = LEVELS[args.level]
    problems = []
    blocks = []
    if args.level == "phoebe_msc":
        slice_level = Level(modules["msc_slice"])
        blocks, slice_problems, _ = trace_level(slice_level, SLICE_CHAINS, 0, [])
        problems.extend(f"msc_slice {text}" for text in slice_problems)
    level = Level(modules[args.level])
    own, own_problems, (flop_count, plain_count) = trace_level(level, chains, first_port, blocks)
    problems.extend(own_problems)

    results = list(own)
    if args.level == "phoebe_msc":
        # slice n's chains enter at scan_in[32n + k] and leave at scan_out[32n + k]
        through, through_problems, _ = trace_level(level, 4 * SLICE_CHAINS, 0, blocks, own=False)
        for record in through:
            expected = f"u_slice{record['port'] // SLICE_CHAINS} chain {record['port'] % SLICE_CHAINS}"
            if record["length"] is not None and record["through"] != expected:
                problems.append(f"chain {record['port']} runs through {record['through']}, not {expected}")
                record["length"] = None
        problems.extend(through_problems)
        results = through + own

    rows = [{"port": record["port"], "length": record["length"], "inverted": record["inverted"],
             "through": record["through"]} for record in sorted(results, key=lambda record: record["port"])]
    lengths = [row["length"] for row in rows if row["length"] is not None]
    summary = {"level": args.level, "scan_flops": flop_count, "plain_flops": plain_count, "chains": rows,
               "problems": problems}
    pathlib.Path(args.out).write_text(json.dumps(summary, indent=1) + "\n")

    ports = max(LEVELS[args.level][1] + LEVELS[args.level][0], len(rows))
    longest = max(lengths) if lengths else 0
    cycles = longest + args.margin
    generator = random.Random(args.seed)
    with open(args.pattern, "w") as handle:
        for _ in range(cycles):
            handle.write("".join(generator.choice("01") for _ in range(ports)) + "\n")
    print(f"scan trace {args.level}: {flop_count} own scan flops and {plain_count} off the chains, {len(rows)} chains of "
          f"{min(lengths, default=0)} to {longest} flops, {sum(row['inverted'] for row in rows)} inverting, "
          f"{cycles} shift cycles")
    for text in problems:
        print(f"scan trace {args.level}: {text}")


def measure(output, given, shortest):
    """Delay and inversion under which a scan output repeats its scan input, or None."""
    inverse = given.translate(str.maketrans("01", "10"))
    for delay in range(len(output) - shortest + 1):
        seen = output[delay:]
        if seen == given[:len(seen)]:
            return delay, 0
        if seen == inverse[:len(seen)]:
            return delay, 1
    return None


def check(args):
    summary = json.loads(pathlib.Path(args.trace).read_text())
    pattern = [line.strip() for line in open(args.pattern) if line.strip()]
    result = [line.strip() for line in open(args.result) if line.strip()]
    problems = list(summary["problems"])
    if len(result) != len(pattern) + 1:
        problems.append(f"{len(result)} result rows for {len(pattern)} shift cycles")
    width = len(pattern[0])
    lines = []
    for row in summary["chains"]:
        bit = width - 1 - row["port"]
        output = "".join(line[bit] for line in result)
        given = "".join(line[bit] for line in pattern)
        found = measure(output, given, args.shortest)
        traced = (row["length"], row["inverted"])
        if found is None:
            verdict = "scan_out never repeats scan_in"
        elif row["length"] is None:
            verdict = "broken in the netlist"
        elif found != traced:
            verdict = f"shifts through {found[0]} flops{' inverting' * found[1]}, traced {traced[0]}"
        else:
            verdict = "ok"
        if verdict != "ok":
            problems.append(f"chain {row['port']}: {verdict}")
        simulated = found or (None, None)
        lines.append(f"{row['port']:5d} {str(row['length']):>7} {str(simulated[0]):>9} "
                     f"{'yes' if row['inverted'] else 'no':>8} {str({0: 'no', 1: 'yes'}.get(simulated[1])):>9}  "
                     f"{verdict}")
    with open(args.report, "w") as handle:
        handle.write("chain  traced simulated inverted simulated  result\n")
        handle.write("\n".join(lines) + "\n")
    lengths = [row["length"] for row in summary["chains"] if row["length"] is not None]
    print(f"scan shift {summary['level']}: {len(summary['chains'])} chains of {min(lengths, default=0)} to "
          f"{max(lengths, default=0)} flops, {len(pattern)} cycles compared")
    for text in problems[:40]:
        print(f"scan shift {summary['level']}: {text}")
    if problems:
        print(f"SCAN FAIL: {len(problems)} problem(s)")
        sys.exit(1)
    print("SCAN PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracer = commands.add_parser("trace")
    tracer.add_argument("--level", required=True, choices=sorted(LEVELS))
    tracer.add_argument("--netlist", required=True, nargs="+")
    tracer.add_argument("--out", required=True)
    tracer.add_argument("--pattern", required=True)
    tracer.add_argument("--margin", type=int, default=200)
    tracer.add_argument("--seed", type=int, default=1)
    checker = commands.add_parser("check")
    checker.add_argument("--trace", required=True)
    checker.add_argument("--pattern", required=True)
    checker.add_argument("--result", required=True)
    checker.add_argument("--report", required=True)
    checker.add_argument("--shortest", type=int, default=64, help="fewest bits that a match must cover")
    args = parser.parse_args()
    trace(args) if args.command == "trace" else check(args)


if __name__ == "__main__":
    main()
