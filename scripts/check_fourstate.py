#!/usr/bin/env python3
"""Fail a four-state reset run of the top on any unknown control output."""

import argparse
import re
import sys

EDGES_TO_QUIET = 4
MIN_CYCLES_AFTER_RELEASE = 300


def known(bits):
    return re.fullmatch(r"[01]+", bits) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--status", type=int, default=0, help="exit status of the simulation")
    args = parser.parse_args()

    problems = []
    if args.status != 0:
        problems.append(f"simulation exited with status {args.status}")

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f"four-state: FAIL, cannot read {args.log}: {error}")
        return 1

    names = None
    qualified = []
    samples = []
    ended = False
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "FOURSTATE_SIGNALS":
            names = fields[1:]
        elif fields[0] == "FOURSTATE_QUALIFIED":
            for group in fields[1:]:
                valid, payload = group.split(":")
                qualified.append((valid, payload.split(",")))
        elif fields[0] == "FOURSTATE":
            samples.append(line)
        elif fields[0] == "FOURSTATE_FAIL":
            problems.append("bench: " + " ".join(fields[1:]))
        elif fields[0] == "FOURSTATE_END":
            ended = True

    if names is None or not samples:
        problems.append("no samples in the log")
        names = []
    if not ended:
        problems.append("the run did not reach its end")

    # window from the fourth edge after the reset falls
    reset_seen = None
    released = None
    window = 0
    unknown = {}
    for line in samples:
        control_text, _, payload_text = line.partition("|")
        fields = control_text.split()
        cycle = int(fields[1])
        values = dict(zip(names, fields[2:]))
        if len(values) != len(names):
            problems.append(f"cycle {cycle}: {len(values)} values for {len(names)} signals")
            break
        if reset_seen is None:
            if values["rst_n"] == "0":
                reset_seen = cycle
            continue
        if cycle < reset_seen + EDGES_TO_QUIET - 1:
            continue
        if released is None and values["rst_n"] == "1":
            released = cycle
        window += 1
        for name, value in values.items():
            if not known(value):
                unknown.setdefault(name, []).append((cycle, value))
        payloads = payload_text.split()
        if len(payloads) != len(qualified):
            problems.append(f"cycle {cycle}: {len(payloads)} payload groups for {len(qualified)}")
            break
        for (valid, fields_named), group in zip(qualified, payloads):
            if values.get(valid) != "1":
                continue
            for name, value in zip(fields_named, group.split(",")):
                if not known(value):
                    unknown.setdefault(name, []).append((cycle, value))

    if reset_seen is None:
        problems.append("rst_n never fell to 0")
    elif released is None:
        problems.append("rst_n never rose after the reset")
    elif window - (released - reset_seen) < MIN_CYCLES_AFTER_RELEASE:
        problems.append(f"only {window} cycles checked, fewer than {MIN_CYCLES_AFTER_RELEASE} after release")

    for name, hits in sorted(unknown.items()):
        first_cycle, first_value = hits[0]
        problems.append(f"{name} unknown in {len(hits)} cycles, first at cycle {first_cycle} ({first_value})")

    print(f"four-state: {window} cycles checked, {len(names) - 1} control outputs, {len(qualified)} qualified payloads")
    if problems:
        for problem in problems:
            print(f"four-state: {problem}")
        print("four-state: FAIL")
        return 1
    print("four-state: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
