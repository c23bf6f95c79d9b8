#!/usr/bin/env python3
"""Compare the layout after a change in metal alone with the one it was made
on: every cell, fillers included, in the same place with the same master,
and exactly the planned nets changed."""

import argparse
import re
import sys

from splice_def import entries, sections


def placement(entry):
    match = re.search(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
    if not match:
        raise ValueError(f"unplaced component: {entry.split()[1]}")
    return match.group(2), int(match.group(4)), int(match.group(5)), match.group(6)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    try:
        _, before = sections(args.before)
        _, after = sections(args.after)
        before_cells, _ = entries(before["COMPONENTS"].group(2))
        after_cells, _ = entries(after["COMPONENTS"].group(2))
        before_nets, _ = entries(before["NETS"].group(2))
        after_nets, _ = entries(after["NETS"].group(2))
    except (OSError, ValueError) as error:
        print(f"freeze check FAIL: {error}")
        return 1

    planned = set()
    with open(args.plan) as file:
        for line in file:
            words = line.split()
            if words and words[0] == "net":
                planned.add(words[1])
    if not planned:
        print(f"freeze check FAIL: {args.plan} plans no nets")
        return 1

    faults = []
    moved = resized = 0
    for name, entry in before_cells.items():
        if name not in after_cells:
            faults.append(f"cell {name} is gone")
            continue
        master, x, y, orient = placement(entry)
        new_master, new_x, new_y, new_orient = placement(after_cells[name])
        if (new_x, new_y, new_orient) != (x, y, orient):
            faults.append(f"cell {name} moved")
            moved += 1
        if new_master != master:
            faults.append(f"cell {name} changed from {master} to {new_master}")
            resized += 1
    added = [name for name in after_cells if name not in before_cells]
    faults += [f"cell {name} was added" for name in added]

    def plain(name):
        return name.replace("\\", "")

    changed = sorted(plain(name) for name in after_nets if before_nets.get(name) != after_nets[name])
    gone = [plain(name) for name in before_nets if name not in after_nets]
    faults += [f"net {name} was not to change" for name in changed if name not in planned]
    faults += [f"net {name} is gone" for name in gone]
    faults += [f"net {name} of the plan did not change" for name in sorted(planned) if name not in changed]

    print(f"cells added: {len(added)}, removed: {sum(1 for n in before_cells if n not in after_cells)}, "
          f"moved: {moved}, resized: {resized}")
    print(f"nets changed: {len(changed)} of {len(planned)} planned")
    for fault in faults:
        print(f"freeze check FAIL: {fault}")
    if not faults:
        print("freeze check PASS: every cell of the start layout, fillers included, is where it was with the same "
              "master, and exactly the planned nets changed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
