#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GROUPS = ("disp", "wb", "lsu", "ren", "apb", "scan")


def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^slack (\w+) (input|output) (max|min) (\S+)$", line)
        if not found:
            continue
        group, direction, delay, value = found.groups()
        slacks[(group, direction, delay)] = None if value == "none" else float(value)
    return slacks


def text(value):
    return "untimed" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Compare each port group's worst slack through a timing view with flat timing of the layout.")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--view", nargs=3, action="append", required=True, metavar=("NAME", "FLAT", "ABSTRACT"))
    args = parser.parse_args()

    failures = []
    print(f"{'view':10} {'group':5} {'ports':6} {'setup flat':>10} {'view':>8} {'diff':>6}   {'hold flat':>9} {'view':>8} {'diff':>6}")
    for name, flat_path, abstract_path in args.view:
        for path in (flat_path, abstract_path):
            if not Path(path).is_file():
                failures.append(f"{name}: {path} is missing")
        if any(name in failure for failure in failures):
            continue
        flat = read_slacks(flat_path)
        abstract = read_slacks(abstract_path)
        for group in GROUPS:
            if not any(key[0] == group for key in flat):
                failures.append(f"{name}: {flat_path} reports no ports of group {group}")
        for key in sorted(set(flat) | set(abstract), key=lambda key: (GROUPS.index(key[0]) if key[0] in GROUPS else 99, key[1])):
            if key[2] != "max":
                continue
            group, direction, _ = key
            cells = []
            for delay in ("max", "min"):
                whole = (group, direction, delay)
                if whole not in flat or whole not in abstract:
                    failures.append(f"{name}: {group} {direction} {delay} is missing from the {'flat' if whole not in flat else 'view'} report")
                    cells.append(("?", "?", ""))
                    continue
                reference, value = flat[whole], abstract[whole]
                if reference is None or value is None:
                    if reference is not value:
                        failures.append(f"{name}: {group} {direction} {delay} slack flat {text(reference)}, view {text(value)}")
                    cells.append((text(reference), text(value), ""))
                    continue
                difference = value - reference
                if abs(difference) > args.tolerance:
                    failures.append(f"{name}: {group} {direction} {'setup' if delay == 'max' else 'hold'} slack flat {reference:.2f} ps, view {value:.2f} ps")
                cells.append((text(reference), text(value), f"{difference:+.2f}"))
            (setup_flat, setup_view, setup_diff), (hold_flat, hold_view, hold_diff) = cells
            ports = "in" if direction == "input" else "out"
            print(f"{name:10} {group:5} {ports:6} {setup_flat:>10} {setup_view:>8} {setup_diff:>6}   {hold_flat:>9} {hold_view:>8} {hold_diff:>6}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"abstract check (within {args.tolerance:g} ps) " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
