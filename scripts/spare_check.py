#!/usr/bin/env python3
"""Compare the layout with spares against the one they were added to: no
cell moved or removed, every spare as planned, and no other net's wiring
changed."""

import argparse
import re
import sys

from splice_def import entries, sections

FILLER = re.compile(r"^FILLER")


def placement(entry):
    words = entry.split()
    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if not match:
        raise ValueError(f"unplaced component {words[1]}")
    return words[2], int(match.group(2)), int(match.group(3)), match.group(4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--resized", action="append", default=[], help="a cell that may change master, as INSTANCE")
    args = parser.parse_args()

    try:
        _, before = sections(args.before)
        _, after = sections(args.after)
        before_cells, _ = entries(before["COMPONENTS"].group(2))
        after_cells, _ = entries(after["COMPONENTS"].group(2))
        before_nets, _ = entries(before["NETS"].group(2))
        after_nets, _ = entries(after["NETS"].group(2))
    except (OSError, ValueError) as error:
        print(f"spare check FAIL: {error}")
        return 1

    planned = {}
    planned_nets = set()
    with open(args.plan) as file:
        for line in file:
            words = line.split()
            if words and words[0] == "cell":
                cluster, name, master, x, y, orient = words[1:7]
                planned[name] = (master, int(x), int(y), orient)
                for connection in words[7:]:
                    net = connection.split(":")[1]
                    planned_nets.add(f"spare_{cluster}_{net}" if net in ("low", "high") else net)
    if not planned:
        print(f"spare check FAIL: {args.plan} plans no spares")
        return 1

    faults = []
    resized = []
    for name, entry in before_cells.items():
        master, x, y, orient = placement(entry)
        if FILLER.match(master):
            continue
        if name not in after_cells:
            faults.append(f"cell {name} is gone")
            continue
        new_master, new_x, new_y, new_orient = placement(after_cells[name])
        if (new_x, new_y, new_orient) != (x, y, orient):
            faults.append(f"cell {name} moved")
        if new_master != master:
            if name in args.resized:
                resized.append(f"{name} {master} -> {new_master}")
            else:
                faults.append(f"cell {name} changed from {master} to {new_master}")
    added = 0
    for name, entry in after_cells.items():
        master, x, y, orient = placement(entry)
        if name in before_cells or FILLER.match(master):
            continue
        if name not in planned:
            faults.append(f"cell {name} was not planned")
        elif planned[name] != (master, x, y, orient):
            faults.append(f"spare {name} is a {master} at {x} {y} {orient}, not as planned")
        added += 1
    faults += [f"spare {name} is missing" for name in planned if name not in after_cells]

    changed = sorted(name for name in after_nets if before_nets.get(name) != after_nets[name])
    faults += [f"net {name} was not to change" for name in changed if name not in planned_nets]
    faults += [f"net {name} is gone" for name in before_nets if name not in after_nets]
    faults += [f"net {name} of the plan did not change" for name in planned_nets if name not in changed]

    print(f"cells added: {added} of {len(planned)} planned")
    print(f"cells resized: {len(resized)}" + "".join(f"\n  {line}" for line in resized))
    print(f"nets with changed wiring: {len(changed)} of {len(planned_nets)} planned")
    for fault in faults:
        print(f"spare check FAIL: {fault}")
    if not faults:
        print("spare check PASS: no cell of the start layout moved or went, every spare is as planned, "
              "and only the planned nets changed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
