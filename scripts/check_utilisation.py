#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

PLAN_PCT = 53.0
# The outline is sized once from the cell area at RTL freeze and rounded to
# whole sites and rows (under 0.1 point), and a later run on it changes the
# repair and tree buffers by a few percent of the cell area (5% is 1.5 points
# of this core), so a larger gap means that the outline was sized from another
# netlist than the one measured.
TOLERANCE_PCT = 2.0


def lef_masters(paths):
    masters = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.MULTILINE)
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.MULTILINE)
            if size and kind:
                masters[name] = (float(size.group(1)) * float(size.group(2)), " ".join(kind.group(1).split()))
    return masters


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.MULTILINE)
    if not rows:
        raise ValueError(f"{path} has no rows")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.MULTILINE)
    return units, rows, components


def core_box(units, rows, sites):
    boxes = []
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            raise ValueError(f"row site {site} is not in the LEF files")
        site_width, site_height = (round(value * units) for value in sites[site])
        x, y, across, up, step_x, step_y = map(int, (x, y, across, up, step_x, step_y))
        boxes.append((x, y, x + (across - 1) * step_x + site_width, y + (up - 1) * step_y + site_height))
    return tuple(f(box[i] for box in boxes) / units for f, i in ((min, 0), (min, 1), (max, 2), (max, 3)))


def site_sizes(paths):
    sites = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    return sites


def floorplan_record(path):
    with open(path, errors="replace") as file:
        text = file.read()
    sizing = re.findall(r"Outline: core ([\d.]+) um2 at ([\d.]+)%", text)
    outline = re.findall(r"Outline: core ([\d.]+) x ([\d.]+) um", text)
    if len(sizing) != 1 or len(outline) != 1:
        raise ValueError(f"{path} does not record one sizing of the outline")
    return tuple(map(float, sizing[0])), tuple(map(float, outline[0]))


def main():
    parser = argparse.ArgumentParser(description="Measures the utilisation of the core and holds it to the "
                                     "floorplan's planned figure.")
    parser.add_argument("--def", dest="defin", required=True)
    parser.add_argument("--floorplan-log", required=True, help="log of the floorplan step that sized the outline")
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms", "asap7"))
    parser.add_argument("--lef", action="append", default=[], help="further LEF files (macros)")
    arguments = parser.parse_args()

    lefs = [os.path.join(arguments.platform_dir, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(arguments.platform_dir, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += arguments.lef
    for path in [arguments.defin, arguments.floorplan_log] + lefs:
        if not os.path.isfile(path):
            print(f"utilisation FAIL: no file {path}")
            return 1
    masters = lef_masters(lefs)
    sites = site_sizes(lefs)
    (planned_core, planned_pct), (planned_width, planned_height) = \
        floorplan_record(arguments.floorplan_log)
    units, rows, components = read_def(arguments.defin)
    x0, y0, x1, y1 = core_box(units, rows, sites)
    width, height = x1 - x0, y1 - y0
    core = width * height

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    unknown = set()
    for _, master in components:
        if master not in masters:
            unknown.add(master)
            continue
        area, kind = masters[master]
        if kind == "BLOCK":
            areas["macros"] += area
        elif kind == "CORE WELLTAP":
            areas["taps"] += area
        elif kind == "CORE SPACER":
            areas["fill"] += area
        elif kind.startswith("CORE"):
            areas["cells"] += area
        else:
            unknown.add(master)
    without_taps = 100.0 * (areas["cells"] + areas["macros"]) / core
    with_taps = 100.0 * (areas["cells"] + areas["taps"] + areas["macros"]) / core

    print(f"utilisation of {arguments.defin}")
    print(f"  floorplan: core {planned_core:.0f} um2 sized at {planned_pct:g}%, "
          f"core {planned_width:.3f} x {planned_height:.3f} um")
    print(f"  layout: core {width:.3f} x {height:.3f} um ({core:.0f} um2), cells {areas['cells']:.0f} um2, "
          f"taps {areas['taps']:.0f} um2, macros {areas['macros']:.0f} um2, fill and decap {areas['fill']:.0f} um2 "
          "(not counted)")
    print(f"  {'without taps':<13} {without_taps:5.1f}%")
    print(f"  {'with taps':<13} {with_taps:5.1f}%")

    failures = []
    if unknown:
        failures.append(f"masters missing from the LEF files: {', '.join(sorted(unknown))}")
    if abs(planned_pct - PLAN_PCT) > 1e-6:
        failures.append(f"the floorplan was sized at {planned_pct:g}%, the plan is {PLAN_PCT:g}%")
    site_width, row_height = sites[rows[0][0]]
    if abs(width - planned_width) > site_width or abs(height - planned_height) > row_height:
        failures.append(f"the layout's core {width:.3f} x {height:.3f} um is not the one sized, "
                        f"{planned_width:.3f} x {planned_height:.3f} um")
    if abs(without_taps - PLAN_PCT) > TOLERANCE_PCT:
        failures.append(f"{without_taps:.1f}% without taps is {without_taps - PLAN_PCT:+.1f} points off the plan's "
                        f"{PLAN_PCT:g}% (tolerance {TOLERANCE_PCT:g})")
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print("utilisation FAIL")
        return 1
    print(f"utilisation PASS: {without_taps:.1f}% without taps, within {TOLERANCE_PCT:g} points of {PLAN_PCT:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
