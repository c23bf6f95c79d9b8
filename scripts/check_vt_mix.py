#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

SLVT_LIMIT_PCT = 35.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
LEFT_OUT = {"CORE WELLTAP": "taps", "CORE SPACER": "fill and decap", "BLOCK": "macros"}


def lef_classes(paths):
    classes = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            match = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.MULTILINE)
            classes[name] = " ".join(match.group(1).split()) if match else ""
    return classes


def def_components(path):
    with open(path) as file:
        text = file.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.MULTILINE)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser(description="Counts the standard cells of a layout by threshold voltage "
                                     "and holds the SLVT share to the specification's limit.")
    parser.add_argument("--def", dest="defin", required=True)
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms", "asap7"))
    parser.add_argument("--lef", action="append", default=[], help="further LEF files (macros)")
    arguments = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(arguments.platform_dir, "lef", "asap7sc7p5t_28_*_1x_*.lef"))) + arguments.lef
    for path in [arguments.defin] + lefs:
        if not os.path.isfile(path):
            print(f"Vt mix FAIL: no file {path}")
            return 1
    classes = lef_classes(lefs)
    components = def_components(arguments.defin)

    counts = {name: 0 for name in FLAVOURS.values()}
    left_out = {name: 0 for name in LEFT_OUT.values()}
    unknown = {}
    for _, master in components:
        kind = classes.get(master)
        match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
        if kind in LEFT_OUT:
            left_out[LEFT_OUT[kind]] += 1
        elif kind is not None and match:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            unknown[master] = unknown.get(master, 0) + 1

    total = sum(counts.values())
    print(f"Vt mix of {arguments.defin}")
    print(f"{'flavour':<8} {'cells':>7} {'share':>7}")
    for name, count in counts.items():
        print(f"{name:<8} {count:>7} {100.0 * count / total if total else 0.0:>6.1f}%")
    print(f"{'counted':<8} {total:>7}")
    print("left out: " + ", ".join(f"{count} {name}" for name, count in left_out.items()))

    failures = []
    if unknown:
        failures.append("cells of no known flavour or class: "
                        + ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items())))
    if total == 0:
        failures.append("no standard cells counted")
    share = 100.0 * counts["SLVT"] / total if total else 0.0
    if share > SLVT_LIMIT_PCT:
        failures.append(f"SLVT share {share:.1f}% is above the specification's {SLVT_LIMIT_PCT:g}%")
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print("Vt mix FAIL")
        return 1
    print(f"Vt mix PASS: SLVT {share:.1f}% of {total} cells, limit {SLVT_LIMIT_PCT:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
