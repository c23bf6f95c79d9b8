#!/usr/bin/env python3
"""Plan the spare cell clusters of a routed layout: where each cluster goes,
the free sites of its cells, its tie nets and the clk leaf of its flops."""

import argparse
import bisect
import math
import re
import sys

import numpy
from collections import defaultdict

# cluster contents, placed in this order, widest first
CLUSTER = [
    ("flop_0", "SDFHx1_ASAP7_75t_L"),
    ("flop_1", "SDFHx1_ASAP7_75t_L"),
    ("xor2", "XOR2x2_ASAP7_75t_L"),
    ("oai22", "OAI22x1_ASAP7_75t_L"),
    ("ao32", "AO32x1_ASAP7_75t_L"),
    ("buf", "BUFx4_ASAP7_75t_L"),
    ("oa21", "OA21x2_ASAP7_75t_L"),
    ("ao21", "AO21x1_ASAP7_75t_L"),
    ("nand2_0", "NAND2x1_ASAP7_75t_L"),
    ("nand2_1", "NAND2x1_ASAP7_75t_L"),
    ("nor2", "NOR2x1_ASAP7_75t_L"),
    ("and2", "AND2x2_ASAP7_75t_L"),
    ("or2", "OR2x2_ASAP7_75t_L"),
    ("inv_2", "INVx2_ASAP7_75t_L"),
    ("inv_0", "INVx1_ASAP7_75t_L"),
    ("inv_1", "INVx1_ASAP7_75t_L"),
    ("tielo", "TIELOx1_ASAP7_75t_L"),
    ("tiehi", "TIEHIx1_ASAP7_75t_L"),
]

# Inputs of gates whose series stack a high input turns off go to the high
# tie, the rest to the low tie: both stacks of a spare then leak least.
HIGH_INPUTS = {
    "NOR2x1_ASAP7_75t_L": ["A", "B"],
    "OR2x2_ASAP7_75t_L": ["A", "B"],
    "OA21x2_ASAP7_75t_L": ["A1", "A2", "B"],
    "OAI22x1_ASAP7_75t_L": ["A1", "A2", "B1", "B2"],
}

FILLER = re.compile(r"^FILLER")
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|fakeram)")
SEQUENTIAL = re.compile(r"^(SDFH|DFF)")
CLOCK_BUFFER = re.compile(r"^(BUF|CKINV|INV)")


def fail(message):
    print(f"spare plan FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, pins


def read_def(path):
    design = {"rows": [], "components": {}, "nets": {}, "blockages": []}
    section = None
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "BLOCKAGES", "SPECIALNETS"):
            section = None
            continue
        if words[0] in ("COMPONENTS", "NETS", "BLOCKAGES", "SPECIALNETS"):
            section = words[0]
            continue
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match:
                fail(f"unplaced or unparsed component: {line.strip()}")
            design["components"][words[1]] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))
        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
                design["nets"][net] = []
            if net is not None and not line.lstrip().startswith(("+", "NEW")):
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    design["nets"][net].append((inst, pin))
            if ";" in line or "+" in line:
                net = None
        elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            design["blockages"].append(tuple(numbers[:4]))
    if not design["rows"] or not design["components"]:
        fail(f"{path} has no rows or no components")
    return design


def clk_leaves(design, pins):
    """Leaf nets of the clk tree (reached from the port through buffers and
    inverters only) that clock flops, with their sinks' origins."""
    components = design["components"]
    net_of_input = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of_input.setdefault((inst, pin), net)
    outputs_of = defaultdict(list)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst != "PIN" and pins.get(components.get(inst, ("",))[0], {}).get(pin) == "OUTPUT":
                outputs_of[inst].append(net)
    start = [net for net, terms in design["nets"].items() if ("PIN", "clk") in terms]
    if len(start) != 1:
        fail("no single net on port clk")
    leaves = {}
    todo = list(start)
    seen = set(todo)
    while todo:
        net = todo.pop()
        sinks = []
        for inst, pin in design["nets"][net]:
            if inst == "PIN":
                continue
            master, x, y, _ = components[inst]
            if SEQUENTIAL.match(master) and pin == "CLK":
                sinks.append((x, y))
            elif CLOCK_BUFFER.match(master) and pin == "A":
                for out in outputs_of[inst]:
                    if out not in seen:
                        seen.add(out)
                        todo.append(out)
        if sinks:
            leaves[net] = sinks
    if not leaves:
        fail("the clk tree has no leaves")
    return leaves


class Rows:
    """Free sites of each row once fillers are taken out."""

    def __init__(self, design, sizes):
        units = design["units"]
        self.site = None
        self.rows = []
        for x, y, orient, count, step in design["rows"]:
            self.site = step
            self.rows.append({"x": x, "y": y, "orient": orient, "count": count, "used": bytearray(count)})
        self.height = round(sizes["SDFHx1_ASAP7_75t_L"][1] * units)
        self.by_y = defaultdict(list)
        for row in self.rows:
            self.by_y[row["y"]].append(row)
        self.ys = sorted(self.by_y)
        for name, (master, x, y, orient) in design["components"].items():
            if FILLER.match(master):
                continue
            if master not in sizes:
                fail(f"no LEF size for {master} ({name})")
            width = round(sizes[master][0] * units)
            height = round(sizes[master][1] * units)
            self.mark(x, y, width, height)
        for x1, y1, x2, y2 in design["blockages"]:
            self.mark(x1, y1, x2 - x1, y2 - y1)

    def mark(self, x, y, width, height):
        first_row = bisect.bisect_right(self.ys, y - self.height)
        last_row = bisect.bisect_left(self.ys, y + height)
        for row_y in self.ys[first_row:last_row]:
            for row in self.by_y[row_y]:
                first = max(0, (x - row["x"]) // self.site)
                last = min(row["count"], -(-(x + width - row["x"]) // self.site))
                for index in range(first, last):
                    row["used"][index] = 1

    def take(self, target_x, target_y, width, radius):
        """Nearest free run of sites for a cell of this width, or None."""
        sites = -(-width // self.site)
        best = None
        for row in self.rows:
            centre_y = row["y"] + self.height / 2
            if abs(centre_y - target_y) > radius:
                continue
            start = max(0, int((target_x - radius - row["x"]) // self.site))
            end = min(row["count"] - sites, int((target_x + radius - row["x"]) // self.site))
            run = 0
            for index in range(start, end + sites):
                run = run + 1 if index < row["count"] and not row["used"][index] else 0
                if run >= sites:
                    first = index - sites + 1
                    x = row["x"] + first * self.site
                    distance = math.hypot(x + width / 2 - target_x, centre_y - target_y)
                    if best is None or distance < best[0]:
                        best = (distance, row, first, x)
        if best is None:
            return None
        _, row, first, x = best
        for index in range(first, first + sites):
            row["used"][index] = 1
        return x, row["y"], row["orient"]


def logic_cells(design, sizes, units):
    cells = []
    for name, (master, x, y, _) in design["components"].items():
        if NOT_LOGIC.match(master):
            continue
        width, height = sizes[master]
        cells.append((x / units + width / 2, y / units + height / 2))
    return cells


def tiles(design, sizes, units):
    """Bank channels: the gap between the two macros of each tile."""
    macros = defaultdict(dict)
    for name, (master, x, y, _) in design["components"].items():
        match = re.match(r"(u_bank\d+)\.u_sram_(value|meta)\.u_macro$", name)
        if match:
            width, height = sizes[master]
            macros[match.group(1)][match.group(2)] = (x / units, y / units, width, height)
    channels = {}
    for bank, pair in sorted(macros.items()):
        if set(pair) != {"value", "meta"}:
            fail(f"{bank} does not have two macros")
        (vx, vy, vw, vh), (mx, my, mw, mh) = pair["value"], pair["meta"]
        left, right = sorted([(vx, vw), (mx, mw)])
        channels[bank] = ((left[0] + left[1] + right[0]) / 2, vy + vh / 2, right[0] - left[0] - left[1], vh)
    return channels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pitch", type=float, default=20.0)
    parser.add_argument("--min-cells", type=int, default=20)
    parser.add_argument("--reach", type=float, default=14.5)
    parser.add_argument("--radius", type=float, default=4.0)
    parser.add_argument("--clusters", type=int, default=60)
    parser.add_argument("--dense-reach", type=float, default=13.5)
    parser.add_argument("--centre", type=float, nargs=4, default=[100, 30, 190, 105])
    parser.add_argument("--west", type=float, nargs=4, default=[0, 44, 40, 112])
    args = parser.parse_args()

    sizes, pins = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    for _, master in CLUSTER:
        if master not in sizes:
            fail(f"no LEF for {master}")
    cells = logic_cells(design, sizes, units)
    leaves = clk_leaves(design, pins)

    # grid points over squares that hold logic, at the centroid of their cells
    squares = defaultdict(list)
    for x, y in cells:
        squares[(int(x // args.pitch), int(y // args.pitch))].append((x, y))
    targets = []
    for key in sorted(squares):
        members = squares[key]
        if len(members) >= args.min_cells:
            targets.append(("grid", sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members)))

    # a cluster of its own in every bank channel, in place of a grid point there
    for bank, (x, y, width, height) in tiles(design, sizes, units).items():
        targets = [t for t in targets if not (abs(t[1] - x) < width / 2 and abs(t[2] - y) < height / 2)]
        targets.append((f"channel {bank}", x, y))

    # Each point moves to the middle of the cells nearest it, and a point is
    # added at the farthest cell while any is out of reach; then points that
    # the others can spare are dropped, and the rest go where cells are densest.
    points = numpy.array([(x, y) for _, x, y in targets])
    fixed = numpy.array([kind.startswith("channel") for kind, _, _ in targets])
    cell_xy = numpy.array(cells)

    def distances(points):
        return numpy.hypot(cell_xy[:, None, 0] - points[None, :, 0], cell_xy[:, None, 1] - points[None, :, 1])

    def settle(points, fixed):
        points = points.copy()
        for _ in range(20):
            nearest = distances(points).argmin(axis=1)
            for index in numpy.flatnonzero(~fixed):
                members = cell_xy[nearest == index]
                if not len(members):
                    continue
                centre = (members.min(axis=0) + members.max(axis=0)) / 2
                for step in range(1, 12):
                    far = members[numpy.hypot(*(members - centre).T).argmax()]
                    centre = centre + (far - centre) / (step + 1)
                points[index] = members[numpy.hypot(*(members - centre).T).argmin()]
        return points

    def dense(x, y):
        return (x > args.centre[0] and x < args.centre[2] and y > args.centre[1] and y < args.centre[3]) or \
            (x > args.west[0] and x < args.west[2] and y > args.west[1] and y < args.west[3])

    zone = numpy.array([dense(x, y) for x, y in cells])
    allowed = numpy.where(zone, args.dense_reach, args.reach)

    points = settle(points, fixed)
    while True:
        excess = distances(points).min(axis=1) - allowed
        if excess.max() <= 0:
            break
        points = numpy.vstack([points, cell_xy[excess.argmax()]])
        fixed = numpy.append(fixed, False)
        points = settle(points, fixed)

    def covered(points):
        return (distances(points).min(axis=1) <= allowed).all()

    for _ in range(len(points)):
        load = numpy.bincount(distances(points).argmin(axis=1), minlength=len(points))
        dropped = False
        for index in numpy.argsort(load):
            if fixed[index]:
                continue
            keep = numpy.arange(len(points)) != index
            trial = settle(points[keep], fixed[keep])
            if covered(trial):
                points, fixed = trial, fixed[keep]
                dropped = True
                break
        if not dropped:
            break
    kinds = ["channel" if f else "grid" for f in fixed]

    while len(points) < args.clusters:
        crowd = (numpy.hypot(cell_xy[zone][::25, None, 0] - points[None, :, 0],
                             cell_xy[zone][::25, None, 1] - points[None, :, 1]) < args.pitch / 2).sum(axis=1)
        own = numpy.array([(numpy.hypot(*(cell_xy[zone] - c).T) < args.pitch / 2).sum() for c in cell_xy[zone][::25]])
        best = (own / (1 + crowd)).argmax()
        points = numpy.vstack([points, cell_xy[zone][::25][best]])
        kinds.append("dense")
    targets = [(kind, float(x), float(y)) for kind, (x, y) in zip(kinds, points)]

    # place each cluster's cells on free sites nearest its point
    rows = Rows(design, sizes)
    plan = []
    for number, (kind, tx, ty) in enumerate(sorted(targets, key=lambda t: (round(t[2], 3), round(t[1], 3)))):
        cluster = f"c{number:02d}"
        placed = []
        for suffix, master in CLUSTER:
            width = round(sizes[master][0] * units)
            spot = rows.take(tx * units, ty * units, width, args.radius * units)
            if spot is None:
                fail(f"{cluster} ({kind}) at {tx:.1f},{ty:.1f} has no free sites for {suffix} within {args.radius} um")
            placed.append((f"spare_{cluster}_{suffix}", master) + spot)
        cx = sum(x for _, _, x, _, _ in placed) / len(placed)
        cy = sum(y for _, _, _, y, _ in placed) / len(placed)
        leaf = min(leaves, key=lambda net: min(math.hypot(sx - cx, sy - cy) for sx, sy in leaves[net]))
        plan.append((cluster, kind, tx, ty, placed, leaf))

    with open(args.output, "w") as out:
        out.write(f"# generated by scripts/spare_plan.py from {args.def_file}\n")
        out.write("# cluster kind target_x_um target_y_um, then its cells, tie nets and clk leaf\n")
        for cluster, kind, tx, ty, placed, leaf in plan:
            out.write(f"cluster {cluster} {tx:.3f} {ty:.3f} {kind.replace(' ', '_')}\n")
            for name, master, x, y, orient in placed:
                low_or_high = ""
                if master.startswith("SDFH"):
                    connections = f"D:low SE:low SI:low CLK:{leaf}"
                elif master.startswith("TIE"):
                    connections = "H:high" if master.startswith("TIEHI") else "L:low"
                else:
                    inputs = [pin for pin, direction in pins[master].items() if direction == "INPUT"]
                    high = HIGH_INPUTS.get(master, [])
                    connections = " ".join(f"{pin}:{'high' if pin in high else 'low'}" for pin in sorted(inputs))
                out.write(f"cell {cluster} {name} {master} {x} {y} {orient} {connections}\n")
        out.write("# end\n")

    cells_added = len(plan) * len(CLUSTER)
    joined = sorted({leaf for *_, leaf in plan})
    print(f"clusters: {len(plan)} ({sum(1 for p in plan if p[1] == 'grid')} grid, "
          f"{sum(1 for p in plan if p[1].startswith('channel'))} channel, {sum(1 for p in plan if p[1] == 'dense')} dense)")
    print(f"cells added: {cells_added} ({2 * len(plan)} flops, {2 * len(plan)} ties, "
          f"{cells_added - 4 * len(plan)} gates)")
    print(f"tie nets: {2 * len(plan)}")
    print(f"joined clk leaves: {len(joined)}")
    print(f"placed logic cells: {len(cells)}, spare share {100.0 * cells_added / len(cells):.2f}%")


if __name__ == "__main__":
    main()
