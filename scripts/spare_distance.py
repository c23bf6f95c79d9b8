#!/usr/bin/env python3
import argparse
import math
import sys

from spare_map import SpareError, read_components, read_lef, read_map

LEFT_OUT_CLASSES = ("BLOCK", "CORE SPACER", "CORE WELLTAP", "PAD", "COVER", "RING")


def extent(master, orient, masters):
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


def distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def measure(arguments):
    rows = read_map(arguments.map)
    masters = read_lef(arguments.lef)
    units, components = read_components(arguments.defin)
    placed = {c[0]: c for c in components}

    # map against the layout
    problems = []
    for row in rows:
        component = placed.get(row["instance"])
        if component is None:
            problems.append(f"{row['instance']}: in the map but not in the DEF")
            continue
        name, master, status, x, y, orient = component
        if status not in ("PLACED", "FIXED"):
            problems.append(f"{name}: {status.lower()} in the DEF")
        elif (master, round(x / units, 3), round(y / units, 3), orient) != \
                (row["master"], round(row["x"], 3), round(row["y"], 3), row["orient"]):
            problems.append(f"{name}: {master} at ({x / units:.3f}, {y / units:.3f}) {orient} in the DEF, "
                            f"{row['master']} at ({row['x']:.3f}, {row['y']:.3f}) {row['orient']} in the map")
        elif master not in masters or masters[master]["size"] is None:
            problems.append(f"{name}: master {master} has no size in the LEF files given")
    mapped = {row["instance"] for row in rows}
    unmapped = {}
    for name, master, status, x, y, orient in components:
        if name.startswith("spare_") and name not in mapped:
            unmapped.setdefault(name.split("_")[1], []).append(name)
    for cluster, names in sorted(unmapped.items()):
        problems.append(f"cluster {cluster}: {len(names)} spare cells in the DEF but not in the map "
                        f"({', '.join(sorted(names)[:3])}{', ...' if len(names) > 3 else ''})")
    if problems:
        raise SpareError(f"the map does not match the layout ({len(problems)} problem{'s' if len(problems) > 1 else ''})\n"
                         + "\n".join(f"  {line}" for line in problems))

    # cluster outlines
    boxes = {}
    for row in rows:
        width, height = extent(row["master"], row["orient"], masters)
        box = (row["x"], row["y"], row["x"] + width, row["y"] + height)
        old = boxes.get(row["cluster"], box)
        boxes[row["cluster"]] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))

    # farthest placed logic cell
    unknown = set()
    worst = (-1.0, None, None)
    cells = 0
    beyond = 0
    for name, master, status, x, y, orient in components:
        if status not in ("PLACED", "FIXED") or name in mapped:
            continue
        macro = masters.get(master)
        if macro is None or macro["size"] is None:
            unknown.add(master)
            continue
        if macro["class"].startswith(LEFT_OUT_CLASSES):
            continue
        width, height = extent(master, orient, masters)
        centre_x = x / units + width / 2
        centre_y = y / units + height / 2
        nearest, cluster = min((distance(centre_x, centre_y, box), cluster) for cluster, box in boxes.items())
        cells += 1
        beyond += nearest > arguments.max
        if nearest > worst[0]:
            worst = (nearest, f"{name} ({master}) at ({centre_x:.3f}, {centre_y:.3f})", cluster)
    if unknown:
        raise SpareError(f"{len(unknown)} masters of the DEF are in no LEF given: {', '.join(sorted(unknown)[:5])}")
    if not cells:
        raise SpareError(f"{arguments.defin} has no placed standard cells")
    return rows, boxes, cells, beyond, worst


def main():
    parser = argparse.ArgumentParser(description="Largest distance from a placed standard cell to its nearest spare cluster.")
    parser.add_argument("--map", required=True, help="spare map of the layout")
    parser.add_argument("--def", dest="defin", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF files that give the cell sizes")
    parser.add_argument("--max", type=float, default=15.0, help="limit in um")
    arguments = parser.parse_args()
    try:
        rows, boxes, cells, beyond, worst = measure(arguments)
    except SpareError as error:
        print(f"spare distance FAIL: {error}")
        return 1

    largest, cell, cluster = worst
    box = boxes[cluster]
    print(f"spare clusters: {len(boxes)}, spare cells: {len(rows)}")
    print(f"placed standard cells measured: {cells}, farther than {arguments.max:g} um: {beyond}")
    print(f"largest distance: {largest:.3f} um from {cell} to cluster {cluster} "
          f"at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})")
    if largest > arguments.max:
        print(f"spare distance FAIL: {largest:.3f} um, above {arguments.max:g} um")
        return 1
    print(f"spare distance PASS: {largest:.3f} um, at most {arguments.max:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
