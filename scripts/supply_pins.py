#!/usr/bin/env python3
"""Compare the supply pins of a block's LEF with those of the release whose
slot it takes: every power and ground pin with the same layers and shapes."""

import argparse
import re
import sys
from collections import Counter

PIN = re.compile(r"^\s*PIN (\S+)\s*$")


def supply_pins(path):
    pins = {}
    name = None
    lines = []
    with open(path) as file:
        for line in file:
            match = PIN.match(line)
            if match:
                name, lines = match.group(1), []
                continue
            if name is None:
                continue
            if re.match(rf"^\s*END {re.escape(name)}\s*$", line):
                if any(re.match(r"^\s*USE (POWER|GROUND) ;", text) for text in lines):
                    pins[name] = sorted(" ".join(text.split()) for text in lines
                                        if text.split()[0] in ("LAYER", "RECT", "POLYGON"))
                name = None
                continue
            lines.append(line)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the block's LEF")
    parser.add_argument("--reference", required=True, help="the LEF of the release whose slot it takes")
    arguments = parser.parse_args()

    try:
        built = supply_pins(arguments.lef)
        reference = supply_pins(arguments.reference)
    except OSError as error:
        print(f"supply pins FAIL: {error}")
        return 1
    if not reference:
        print(f"supply pins FAIL: {arguments.reference} has no power or ground pin")
        return 1
    failures = 0
    for name in sorted(set(built) | set(reference)):
        if name not in built:
            print(f"FAIL  {name}: missing from {arguments.lef}")
        elif name not in reference:
            print(f"FAIL  {name}: not a supply pin of {arguments.reference}")
        elif built[name] != reference[name]:
            extra = sum((Counter(built[name]) - Counter(reference[name])).values())
            missing = sum((Counter(reference[name]) - Counter(built[name])).values())
            print(f"FAIL  {name}: {extra} shapes not in the reference, {missing} of its shapes missing")
        else:
            shapes = sum(1 for text in built[name] if text.startswith(("RECT", "POLYGON")))
            print(f"same  {name}: {shapes} shapes")
            continue
        failures += 1
    if failures:
        print(f"supply pins FAIL: {failures} of {len(set(built) | set(reference))} differ")
        return 1
    print(f"supply pins PASS: {len(reference)} pins equal to {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
