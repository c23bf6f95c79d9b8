#!/usr/bin/env python3
"""Compare the chain report after a change with the one before: the chains
must be the old ones with each taken flop stitched in where the plan puts
it, and nothing else."""

import argparse
import sys
from collections import defaultdict


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2 or not words[0].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            chains[int(words[0])].append(words[1])
    if not chains:
        raise ValueError(f"{path} lists no chains")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    try:
        before = read_chains(args.before)
        after = read_chains(args.after)
    except (OSError, ValueError) as error:
        print(f"chain growth FAIL: {error}")
        return 1
    stitched = []
    with open(args.plan) as file:
        for line in file:
            words = line.split()
            if words and words[0] == "flop":
                stitched.append((words[1], words[5], words[6]))
    if not stitched:
        print(f"chain growth FAIL: {args.plan} stitches no flops")
        return 1

    faults = []
    taken = {flop for flop, _, _ in stitched}
    for flop, predecessor, successor in stitched:
        found = [(chain, index) for chain, flops in after.items() for index, name in enumerate(flops) if name == flop]
        if len(found) != 1:
            faults.append(f"{flop} lies on {len(found)} chains")
            continue
        chain, index = found[0]
        flops = after[chain]
        if index == 0 or flops[index - 1] != predecessor:
            faults.append(f"{flop} does not follow {predecessor} on chain {chain}")
        if index + 1 >= len(flops) or flops[index + 1] != successor:
            faults.append(f"{flop} is not followed by {successor} on chain {chain}")
    for chain in sorted(set(before) | set(after)):
        if [name for name in after[chain] if name not in taken] != before[chain]:
            faults.append(f"chain {chain} differs from {args.before} in more than the stitched flops")
        print(f"chain {chain}: {len(before[chain])} flops before, {len(after[chain])} after")
    for fault in faults:
        print(f"chain growth FAIL: {fault}")
    if not faults:
        print(f"chain growth PASS: the chains of {args.before} with {len(stitched)} flops stitched in as planned")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
