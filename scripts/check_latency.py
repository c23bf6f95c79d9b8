#!/usr/bin/env python3
import argparse
import os
import re
import sys

LATENCY_CYCLES = 7
BANKS = 8
SLOTS = 3


def main():
    parser = argparse.ArgumentParser(description="Reads the per-bank and per-slot lookup latency that the "
                                     "testbench's workload run prints, and holds each to the fixed latency.")
    parser.add_argument("log", nargs="+", help="log of the workload run (exactly one)")
    arguments = parser.parse_args()

    if len(arguments.log) != 1 or not os.path.isfile(arguments.log[0]):
        print(f"lookup latency FAIL: expected one log of the workload run, got {' '.join(arguments.log)}")
        return 1
    path = arguments.log[0]
    measured = {"bank": {}, "slot": {}}
    workload = False
    failures = []
    with open(path, errors="replace") as file:
        for line in file:
            if re.match(r"^test workload\b", line):
                workload = True
            match = re.match(r"^(bank|slot) (\d+) latency (-?\d+)(?: to (-?\d+))?\s*$", line)
            if not match:
                continue
            kind, index, low, high = match.groups()
            index = int(index)
            if index in measured[kind]:
                failures.append(f"{kind} {index} is reported twice")
            measured[kind][index] = (int(low), int(high if high is not None else low))

    if not workload:
        failures.append(f"{path} is not a log of the workload run")
    print(f"lookup latency from {path}")
    print(f"{'':<6} {'min':>4} {'max':>4}")
    for kind, count, required in (("bank", BANKS, True), ("slot", SLOTS, False)):
        found = measured[kind]
        if not found and not required:
            print(f"  no {kind} lines printed")
            continue
        for index in sorted(set(found) | set(range(count))):
            if index not in found:
                failures.append(f"{kind} {index} reports no latency")
                continue
            low, high = found[index]
            print(f"{kind} {index:<1} {low:>4} {high:>4}")
            if index >= count:
                failures.append(f"{kind} {index} does not exist")
            elif (low, high) != (LATENCY_CYCLES, LATENCY_CYCLES):
                failures.append(f"{kind} {index} takes {low} to {high} cycles, not exactly {LATENCY_CYCLES}")
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print("lookup latency FAIL")
        return 1
    print(f"lookup latency PASS: every bank and slot {LATENCY_CYCLES} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
