#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

from check_utilisation import core_box, site_sizes
from spare_map import SpareError, read_lef, read_map

PLAN_PCT = 53.0
CLASSES = ["function logic", "repair buffers", "clock tree", "hold buffers", "spares"]
FUNCTION_PARTS = ["at synthesis sizes", "scan flops swapped in", "resized by repair", "rebuilt by repair",
                  "ECO cells"]

# instance names given by the flow's steps
SPARE = re.compile(r"spare_c\d+_[a-z0-9_]+$")
HOLD = re.compile(r"hold\d+$")
REPAIR = re.compile(r"(rebuffer|split|input|output|wire|load_slew|max_cap|max_length)\d+$")
CLOCK = re.compile(r"(clkbuf_|clkload\d|.*clknet)")
REBUILT = re.compile(r"(remap|clone)\d+$")
TIE_COPY = re.compile(r"(.+)_\d+$")

BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")
TIE = re.compile(r"TIE(HI|LO)")
FLOP = re.compile(r"DFF")
FILLER = re.compile(r"FILLER")
MACRO_NAME = re.compile(r"(u_bank\d+)\.u_sram_(value|meta)\.u_macro$")
CLOCK_PIN = "clk"


class ReportError(Exception):
    pass


# a master's logic function without its drive strength and threshold voltage
def function(master):
    base = re.sub(r"x(p?\d).*$", "", re.sub(r"_ASAP7_75t_\w+$", "", master))
    return {"CKINVDC": "INV", "CKINV": "INV"}.get(base, "BUF" if re.match(r"HB\d$", base) else base)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise ReportError(f"no {what} {path}")


# rows, components and placement blockages, read up to the special nets
def read_def(path):
    need_file(path, "DEF")
    units = declared = None
    rows, components, blockages = [], [], []
    section = None
    statement = ""
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] == "UNITS" and len(fields) >= 4:
                    units = int(fields[3])
                elif fields[0] == "ROW":
                    if len(fields) < 13 or fields[6] != "DO" or fields[8] != "BY" or fields[10] != "STEP":
                        raise ReportError(f"{path}:{number}: unparsed row: {line.strip()}")
                    rows.append((fields[2], fields[3], fields[4], fields[7], fields[9], fields[11], fields[12],
                                 fields[5]))
                elif fields[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = fields[0]
                    if section == "COMPONENTS":
                        declared = int(fields[1])
                elif fields[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            if section == "COMPONENTS":
                if len(parts) < 4 or parts[0] != "-":
                    raise ReportError(f"{path}:{number}: unparsed component: {' '.join(parts)}")
                place = None
                for index, part in enumerate(parts[:-5]):
                    if part in ("PLACED", "FIXED") and parts[index + 1] == "(":
                        place = (int(parts[index + 2]), int(parts[index + 3]), parts[index + 5])
                if place is None:
                    raise ReportError(f"{path}:{number}: component {parts[1]} is not placed")
                components.append((parts[1].replace("\\", ""), parts[2], place))
            elif parts[:2] == ["-", "PLACEMENT"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(parts))]
                if len(numbers) < 4 or "PARTIAL" in parts:
                    raise ReportError(f"{path}:{number}: unparsed placement blockage: {' '.join(parts)}")
                blockages.append(tuple(numbers[:4]))
    if units is None or not rows or declared is None:
        raise ReportError(f"{path} lacks units, rows or a COMPONENTS section")
    if len(components) != declared:
        raise ReportError(f"{path} declares {declared} components and {len(components)} were read")
    return {"path": path, "units": units, "rows": rows, "components": components,
            "blockages": blockages}


def read_netlist(path):
    need_file(path, "netlist")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if not instances:
        raise ReportError(f"{path} has no cell instances")
    return instances


# cells that an ECO on the layout added, from its change record
def read_eco_cells(path):
    need_file(path, "ECO change record")
    cells = set()
    expected = None
    with open(path) as file:
        for line in file:
            match = re.match(r"^cells added: (\d+)", line)
            if match:
                expected = int(match.group(1))
                continue
            if expected is None or len(cells) == expected:
                continue
            fields = line.split()
            if fields and fields[0] != "instance":
                cells.add(fields[0].replace("\\", ""))
    if expected is None or len(cells) != expected:
        raise ReportError(f"{path} has no complete list of the cells added")
    return cells


def read_taken_spares(path):
    need_file(path, "ECO plan")
    taken = set()
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.startswith("spare"):
                continue
            fields = line.split()
            if len(fields) < 3 or not SPARE.match(fields[1]):
                raise ReportError(f"{path}:{number}: unparsed spare line: {line.strip()}")
            taken.add(fields[1])
    if not taken:
        raise ReportError(f"{path} takes no spare")
    return taken


def macro_inputs(masters, name):
    pins = masters[name].get("inputs")
    if pins is None:
        raise ReportError(f"no input pins read for macro {name}")
    return len([pin for pin in pins if pin.split("[")[0] != CLOCK_PIN])


def read_macro_pins(paths, masters):
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    macro = fields[1]
                elif fields[0] == "PIN" and macro and len(fields) > 1:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin and fields[1] == "INPUT":
                    masters[macro].setdefault("inputs", []).append(pin)
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None


class Release:
    def __init__(self, label, layout, masters, netlist, eco_cells=(), taken=()):
        self.label = label
        self.layout = layout
        self.masters = masters
        self.netlist = netlist
        self.eco_cells = set(eco_cells)
        self.taken = set(taken)
        self.cells = collections.Counter()
        self.area = collections.Counter()
        self.totals = collections.Counter()
        self.unclassed = []
        self.spares = set()
        self.hold_masters = set()

    def add(self, kind, part, area):
        self.area[(kind, part)] += area
        self.cells[(kind, part)] += 1

    def classify(self, name, master):
        kind, area = self.masters[master]["class"], self.masters[master]["area"]
        if kind == "BLOCK":
            self.totals["macros"] += area
            return
        if kind == "CORE SPACER" or FILLER.match(master):
            return
        if kind == "CORE WELLTAP":
            self.totals["taps"] += area
            return
        if not kind.startswith("CORE"):
            self.unclassed.append((name, master, f"LEF class {kind}"))
            return
        self.totals["cells"] += area

        if SPARE.match(name):
            if name in self.taken:
                self.add("function logic", "ECO cells", area)
            else:
                self.spares.add(name)
                self.add("spares", None, area)
            return
        if name in self.eco_cells:
            self.add("function logic", "ECO cells", area)
            return

        # a netlist cell's area at its synthesised master, then the change of master
        if name in self.netlist:
            synthesised = self.netlist[name]
            if synthesised not in self.masters:
                self.unclassed.append((name, master, f"netlist master {synthesised} not in the LEF files"))
                return
            swapped = FLOP.match(synthesised) and master.startswith("SDF")
            if not swapped and function(master) != function(synthesised):
                self.unclassed.append((name, master, f"synthesised as {synthesised}, another function"))
                return
            before = self.masters[synthesised]["area"]
            self.add("function logic", "at synthesis sizes", before)
            if master != synthesised:
                self.add("function logic", "scan flops swapped in" if swapped else "resized by repair",
                         area - before)
            return

        if HOLD.match(name) and BUFFER.match(master):
            self.hold_masters.add(master)
            self.add("hold buffers", None, area)
            return
        if REPAIR.match(name) and (BUFFER.match(master) or INVERTER.match(master)):
            self.add("repair buffers", None, area)
            return
        if CLOCK.match(name) and (BUFFER.match(master) or INVERTER.match(master)):
            self.add("clock tree", None, area)
            return

        # Repair names a tie it copies for each load after that load, so a
        # tie whose name is a netlist cell's with a number is such a copy.
        copy = TIE_COPY.match(name)
        if REBUILT.match(name) or (TIE.match(master) and copy and copy.group(1) in self.netlist):
            self.add("function logic", "rebuilt by repair", area)
            return
        self.unclassed.append((name, master, "no class"))

    def run(self):
        check_masters(self.layout, self.masters)
        for name, master, _ in self.layout["components"]:
            self.classify(name, master)
        for part in FUNCTION_PARTS:
            self.area[("function logic", None)] += self.area[("function logic", part)]
        for part in ("at synthesis sizes", "rebuilt by repair", "ECO cells"):
            self.cells[("function logic", None)] += self.cells[("function logic", part)]

    def count(self, kind, part=None):
        return self.cells[(kind, part)]


def check_masters(layout, masters):
    missing = sorted({master for _, master, _ in layout["components"] if master not in masters})
    if missing:
        raise ReportError(f"{layout['path']}: masters missing from the LEF files: {', '.join(missing)}")


def core_of(layout, sites):
    rows = [row[:7] for row in layout["rows"]]
    try:
        return core_box(layout["units"], rows, sites)
    except ValueError as error:
        raise ReportError(f"{layout['path']}: {error}")


def placed_box(layout, masters, master, place):
    units = layout["units"]
    width, height = masters[master]["size"]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = place[0] / units, place[1] / units
    return x, y, x + width, y + height


# the gap between the two macros of each tile, over the macros' height
def channels(layout, masters):
    pairs = collections.defaultdict(dict)
    for name, master, place in layout["components"]:
        match = MACRO_NAME.match(name)
        if match:
            pairs[match.group(1)][match.group(2)] = (master, placed_box(layout, masters, master, place))
    found = {}
    for bank, pair in sorted(pairs.items(), key=lambda item: int(item[0][6:])):
        if set(pair) != {"value", "meta"}:
            raise ReportError(f"{layout['path']}: {bank} does not have both macros")
        (left_master, left), (right_master, right) = sorted(pair.values(), key=lambda item: item[1][0])
        bottom, top = max(left[1], right[1]), min(left[3], right[3])
        if right[0] <= left[2] or top <= bottom:
            raise ReportError(f"{layout['path']}: the macros of {bank} leave no channel between them")
        inputs = macro_inputs(masters, left_master) + macro_inputs(masters, right_master)
        found[bank] = {"box": (left[2], bottom, right[0], top), "inputs": inputs}
    if not found:
        raise ReportError(f"{layout['path']} has no bank macros")
    return found


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# free runs of whole sites in the rows inside a box, in database units
def free_runs(layout, masters, sites, box):
    units = layout["units"]
    x0, y0, x1, y1 = (round(value * units) for value in box)
    blocking = []
    for _, master, place in layout["components"]:
        if FILLER.match(master):
            continue
        left, bottom, right, top = (round(value * units) for value in placed_box(layout, masters, master, place))
        if left < x1 and right > x0 and bottom < y1 and top > y0:
            blocking.append((left, bottom, right, top))
    blocking += [blockage for blockage in layout["blockages"]
                 if blockage[0] < x1 and blockage[2] > x0 and blockage[1] < y1 and blockage[3] > y0]
    runs = []
    rows = 0
    for site, x, y, across, up, step, _, orient in layout["rows"]:
        if int(up) != 1:
            raise ReportError(f"{layout['path']}: a row of {up} sites up is not read")
        width, height = (round(value * units) for value in sites[site])
        x, y, across, step = int(x), int(y), int(across), int(step)
        if y < y0 or y + height > y1:
            continue
        first = max(0, -(-(x0 - x) // step))
        last = min(across, (x1 - x - width) // step + 1)
        if last <= first:
            continue
        rows += 1
        used = bytearray(last - first)
        for left, bottom, right, top in blocking:
            if bottom >= y + height or top <= y:
                continue
            for index in range(max(first, (left - x) // step), min(last, -(-(right - x) // step))):
                used[index - first] = 1
        for run in re.finditer(rb"\x00+", bytes(used)):
            runs.append((x + (first + run.start()) * step, y, orient, run.end() - run.start(), step))
    return rows, runs


def channel_room(layout, masters, sites, banks, buffer_sites):
    site_width, site_height = sites[layout["rows"][0][0]]
    room = {}
    for bank, channel in banks.items():
        rows, runs = free_runs(layout, masters, sites, channel["box"])
        free = sum(run[3] for run in runs)
        room[bank] = {"rows": rows, "free": free * site_width * site_height,
                      "fits": sum(run[3] // buffer_sites for run in runs)}
    return room


def hold_buffers_in(layout, masters, banks):
    counts = collections.Counter()
    for name, master, place in layout["components"]:
        if not HOLD.match(name):
            continue
        x0, y0, x1, y1 = placed_box(layout, masters, master, place)
        for bank, channel in banks.items():
            if inside(channel["box"], (x0 + x1) / 2, (y0 + y1) / 2):
                counts[bank] += 1
    return counts


def spare_map_names(path):
    try:
        return {row["instance"] for row in read_map(path)}
    except SpareError as error:
        raise ReportError(str(error))


def main():
    parser = argparse.ArgumentParser(description="Reports the grade's utilisation against the 53% that sized the "
                                     "outline, the growth of cell area over release 1.3 by class, and the free "
                                     "room of each bank channel after the clock tree.")
    parser.add_argument("--def", dest="grade_def", required=True, help="routed DEF of the grade")
    parser.add_argument("--cts-def", required=True, help="the grade's DEF after the clock tree")
    parser.add_argument("--netlist", required=True, help="the grade's synthesised netlist")
    parser.add_argument("--spare-map", help="the grade's spare map, held to its spares")
    parser.add_argument("--freeze-def", required=True, help="routed DEF of release 1.3")
    parser.add_argument("--freeze-netlist", action="append", required=True,
                        help="synthesised netlist whose cells the release 1.3 layout carries")
    parser.add_argument("--freeze-eco", action="append", default=[],
                        help="change record of an ECO whose added cells release 1.3 carries")
    parser.add_argument("--freeze-plan", required=True, help="the counter freeze's plan, for the spares it took")
    parser.add_argument("--freeze-spare-map", help="release 1.3's spare map of the spares not taken")
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms", "asap7"))
    parser.add_argument("--lef", action="append", default=[], help="further LEF files (macros)")
    arguments = parser.parse_args()

    try:
        return report(arguments)
    except ReportError as error:
        print(f"grade utilisation FAIL: {error}")
    except Exception as error:
        print(f"grade utilisation FAIL: {type(error).__name__}: {error}")
    return 1


def load_lefs(platform_dir, extra):
    lef_dir = os.path.join(platform_dir, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")]
    lefs += extra
    for path in lefs:
        need_file(path, "LEF file")
    try:
        masters = read_lef(lefs)
    except SpareError as error:
        raise ReportError(str(error))
    masters = {name: master for name, master in masters.items() if master["size"] is not None}
    for master in masters.values():
        master["area"] = master["size"][0] * master["size"][1]
    read_macro_pins(extra, masters)
    return masters, site_sizes(lefs)


def report(arguments):
    masters, sites = load_lefs(arguments.platform_dir, arguments.lef)

    # both layouts and what names their function logic
    freeze_netlist = {}
    for path in arguments.freeze_netlist:
        freeze_netlist.update(read_netlist(path))
    eco_cells = set()
    for path in arguments.freeze_eco:
        eco_cells |= read_eco_cells(path)
    taken = read_taken_spares(arguments.freeze_plan)
    grade = Release("grade", read_def(arguments.grade_def), masters, read_netlist(arguments.netlist))
    freeze = Release("release 1.3", read_def(arguments.freeze_def), masters, freeze_netlist, eco_cells, taken)
    cts = read_def(arguments.cts_def)
    check_masters(cts, masters)
    for release in (freeze, grade):
        release.run()

    failures = []
    core = core_of(grade.layout, sites)
    freeze_core = core_of(freeze.layout, sites)
    cts_core = core_of(cts, sites)
    width, height = core[2] - core[0], core[3] - core[1]
    core_area = width * height
    for label, other in (("release 1.3", freeze_core), ("the clock tree's DEF", cts_core)):
        if any(abs(a - b) > 1e-6 for a, b in zip(core, other)):
            failures.append(f"the grade's core {width:.3f} x {height:.3f} um at ({core[0]:.3f}, {core[1]:.3f}) "
                            f"differs from that of {label}, {other[2] - other[0]:.3f} x {other[3] - other[1]:.3f} "
                            f"um at ({other[0]:.3f}, {other[1]:.3f})")

    # spares against the plan and the maps
    missing = sorted(taken - {name for name, _, _ in freeze.layout["components"]})
    if missing:
        failures.append(f"spares taken by the plan but not in release 1.3: {', '.join(missing[:5])}")
    for release, path in ((freeze, arguments.freeze_spare_map), (grade, arguments.spare_map)):
        if not path:
            continue
        listed = spare_map_names(path)
        if listed != release.spares:
            extra = sorted(release.spares - listed)[:3] + sorted(listed - release.spares)[:3]
            failures.append(f"{release.label}: {len(release.spares)} spares not taken in the layout against "
                            f"{len(listed)} in {path} (for example {', '.join(extra)})")

    def points(area):
        return 100.0 * area / core_area

    def utilisation(release, taps):
        return points(release.totals["cells"] + release.totals["macros"] + (release.totals["taps"] if taps else 0))

    print(f"utilisation of {arguments.grade_def} against release 1.3 ({arguments.freeze_def})")
    print(f"  core {width:.3f} x {height:.3f} um ({core_area:.0f} um2), sized for {PLAN_PCT:g}% at RTL freeze")
    print(f"  {'':<14} {'release 1.3':>12} {'grade':>8} {'against 53%':>12}")
    for label, taps in (("without taps", False), ("with taps", True)):
        print(f"  {label:<14} {utilisation(freeze, taps):11.2f}% {utilisation(grade, taps):7.2f}% "
              f"{utilisation(grade, taps) - PLAN_PCT:+11.2f}")
    print()

    # growth by class
    print("cell area by class, release 1.3 against the grade, release 2.0 (growth in points of the core)")
    print(f"  {'class':<26} {'1.3 cells':>9} {'1.3 um2':>9} {'2.0 cells':>9} {'2.0 um2':>9} {'growth um2':>10} "
          f"{'points':>7}")
    rows = []
    for kind in CLASSES:
        rows.append((kind, kind, None))
        if kind == "function logic":
            rows += [(f"  {part}", kind, part) for part in FUNCTION_PARTS]
    sums = collections.Counter()
    for label, kind, part in rows:
        before, after = freeze.area[(kind, part)], grade.area[(kind, part)]
        print(f"  {label:<26} {freeze.count(kind, part):9d} {before:9.1f} {grade.count(kind, part):9d} "
              f"{after:9.1f} {after - before:+10.1f} {points(after - before):+7.2f}")
        if part is None:
            sums["before"] += before
            sums["after"] += after
            sums["freeze cells"] += freeze.count(kind)
            sums["grade cells"] += grade.count(kind)
    total = sums["after"] - sums["before"]
    print(f"  {'sum of the classes':<26} {sums['freeze cells']:9d} {sums['before']:9.1f} {sums['grade cells']:9d} "
          f"{sums['after']:9.1f} {total:+10.1f} {points(total):+7.2f}")
    growth = grade.totals["cells"] - freeze.totals["cells"]
    print(f"  {'standard cells, all':<26} {'':9} {freeze.totals['cells']:9.1f} {'':9} {grade.totals['cells']:9.1f} "
          f"{growth:+10.1f} {points(growth):+7.2f}")
    for kind in ("macros", "taps"):
        change = grade.totals[kind] - freeze.totals[kind]
        print(f"  {kind:<26} {'':9} {freeze.totals[kind]:9.1f} {'':9} {grade.totals[kind]:9.1f} "
              f"{change:+10.1f} {points(change):+7.2f}")
    change = utilisation(grade, False) - utilisation(freeze, False)
    print(f"  utilisation without taps {utilisation(freeze, False):.2f}% to {utilisation(grade, False):.2f}%, "
          f"{change:+.2f} points")
    for release, label in ((freeze, "release 1.3"), (grade, "grade")):
        print(f"  placed cells of the {label}: {sum(release.count(kind) for kind in CLASSES)} in the classes, "
              f"{len(release.taken & {name for name, _, _ in release.layout['components']})} spares taken, "
              f"{len(release.unclassed)} in no class")
    if abs(sums["before"] - freeze.totals["cells"]) > 1e-3 or abs(sums["after"] - grade.totals["cells"]) > 1e-3:
        failures.append("the classes do not add up to the standard cell area")
    macro_change = grade.totals["macros"] - freeze.totals["macros"]
    if abs(points(total + macro_change) - change) > 1e-6:
        failures.append("the classes and macros do not add up to the change of utilisation")
    print()

    # bank channels after the clock tree
    if not grade.hold_masters:
        raise ReportError(f"{arguments.grade_def} has no hold buffers to size the channels' room by")
    smallest = min(grade.hold_masters, key=lambda master: (masters[master]["area"], master))
    buffer_area = masters[smallest]["area"]
    site_width = sites[cts["rows"][0][0]][0]
    buffer_sites = round(masters[smallest]["size"][0] / site_width)
    banks = channels(cts, masters)
    routed_banks = channels(grade.layout, masters)
    if {bank: channel["box"] for bank, channel in routed_banks.items()} != \
            {bank: channel["box"] for bank, channel in banks.items()}:
        failures.append("the bank macros of the clock tree's DEF are not those of the routed DEF")
    room = channel_room(cts, masters, sites, banks, buffer_sites)
    placed_cts = hold_buffers_in(cts, masters, banks)
    placed_final = hold_buffers_in(grade.layout, masters, banks)
    print(f"bank channels after the clock tree ({arguments.cts_def}), room for {smallest} "
          f"({buffer_area:.4f} um2, {buffer_sites} sites)")
    print(f"  {'bank':<8} {'channel um':>13} {'rows':>5} {'inputs':>6} {'free um2':>9} {'by area':>8} "
          f"{'in runs':>8} {'hold at tree':>12} {'hold routed':>11}")
    for bank, channel in banks.items():
        x0, y0, x1, y1 = channel["box"]
        free = room[bank]["free"]
        by_area = int(free / buffer_area + 1e-9)
        print(f"  {bank:<8} {x1 - x0:6.3f} x {y1 - y0:4.1f} {room[bank]['rows']:5d} {channel['inputs']:6d} "
              f"{free:9.2f} {by_area:8d} {room[bank]['fits']:8d} {placed_cts[bank]:12d} {placed_final[bank]:11d}")
        if room[bank]["rows"] == 0:
            failures.append(f"{bank}: no row inside its channel")
        if free < channel["inputs"] * buffer_area:
            failures.append(f"{bank}: {free:.2f} um2 free in its channel, less than {channel['inputs']} "
                            f"x {smallest} ({channel['inputs'] * buffer_area:.2f} um2)")
        elif room[bank]["fits"] < channel["inputs"]:
            failures.append(f"{bank}: the free runs of its channel hold {room[bank]['fits']} x {smallest}, "
                            f"fewer than its {channel['inputs']} macro inputs")
    print()

    for release in (freeze, grade):
        if release.unclassed:
            failures.append(f"{release.label}: {len(release.unclassed)} cells in no class")
            for name, master, reason in release.unclassed[:10]:
                print(f"  {release.label}: {name} {master}: {reason}")
            if len(release.unclassed) > 10:
                print(f"  {release.label}: ... and {len(release.unclassed) - 10} more")
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print("grade utilisation FAIL")
        return 1
    print(f"grade utilisation PASS: {utilisation(grade, False):.2f}% without taps against the {PLAN_PCT:g}% that "
          f"sized the outline, {change:+.2f} points over release 1.3 in five classes, every bank channel with room "
          f"for its hold buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
