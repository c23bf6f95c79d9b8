"""Compares the worst hold slack of each clk leaf's registers before and
after the spares, for the leaves that spare flops join (the plan's CLK
connections), worst first."""
import argparse
import re
import sys


def read(path):
    slack = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"leaf hold FAIL: unparsed line in {path}: {line.rstrip()}")
            slack[fields[0]] = None if fields[2] == "none" else float(fields[2])
    if not slack:
        raise SystemExit(f"leaf hold FAIL: no leaf in {path}")
    return slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--plan", required=True)
    arguments = parser.parse_args()
    before, after = read(arguments.before), read(arguments.after)
    joined = {}
    with open(arguments.plan) as file:
        for line in file:
            match = re.search(r"\bCLK:(\S+)", line)
            if line.startswith("cell ") and match:
                joined[match.group(1)] = joined.get(match.group(1), 0) + 1
    if not joined:
        raise SystemExit(f"leaf hold FAIL: no joined leaf in {arguments.plan}")
    rows = []
    for leaf, flops in joined.items():
        if before.get(leaf) is None or after.get(leaf) is None:
            raise SystemExit(f"leaf hold FAIL: {leaf} has no timed register in both layouts")
        rows.append((after[leaf], leaf, flops, before[leaf]))
    print(f"{'leaf':<22} {'spare flops':>11} {'before ps':>9} {'after ps':>8} {'change':>7}")
    for after_slack, leaf, flops, before_slack in sorted(rows):
        print(f"{leaf:<22} {flops:>11} {before_slack:>9.2f} {after_slack:>8.2f} {after_slack - before_slack:>+7.2f}")
    others = [after[leaf] - before[leaf] for leaf in before
              if leaf not in joined and before[leaf] is not None and after.get(leaf) is not None]
    print(f"joined leaves: {len(rows)}, worst after {min(rows)[0]:.2f} ps on {min(rows)[1]}")
    if others:
        print(f"other leaves: {len(others)}, change from {min(others):+.2f} to {max(others):+.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
