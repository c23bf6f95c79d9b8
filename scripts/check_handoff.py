#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from pathlib import Path

CLOCKS = ("clk", "pclk")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def first(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = text.replace("\\\n", " ")
    tokens = [token.strip('"') if token.startswith('"') else token for token in TOKEN.findall(text)]
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes.setdefault(token, []).append(" ".join(tokens[position + 2:end]))
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [value for value in tokens[position + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(token, []).append(args)
                position = end + 1
        else:
            raise ValueError(f"{path}: cannot read near token {position} ({token!r})")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_pins(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            if pin.first("direction") is None and bus.first("direction") is not None:
                pin.attributes["direction"] = [bus.first("direction")]
            pins[pin.args[0]] = pin
    return pins


def netlist_ports(path, top):
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    body = module.group(1)
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.MULTILINE):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    connected = set(re.findall(r"\.\w+\(\s*(\w+(?:\[\d+\])?)\s*\)", body))
    return ports, connected


EDGES = (
    ("north", ("disp_", "ren_"), ("M5", "M7")),
    ("south", ("wb_", "lsu_"), ("M5", "M7")),
    ("west", ("apb_", "scan_", "clk", "pclk", "rst_n", "presetn"), ("M4", "M6")),
)
TOLERANCE = 0.0005


def read_lef(path, top):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.MULTILINE | re.DOTALL)
    if not macro:
        raise ValueError(f"{path}: no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.MULTILINE)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        pins[name] = (direction.group(1).lower() if direction else None, layer_rects(pin, path))
    obstructions = {}
    found = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.MULTILINE | re.DOTALL)
    if found:
        for layer, rect in layer_rects(found.group(1), path):
            obstructions.setdefault(layer, []).append(rect)
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, obstructions


# (layer, rect) pairs of a LEF port or obstruction, in microns
def layer_rects(text, path):
    rects = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                raise ValueError(f"{path}: RECT before any LAYER")
            x0, y0, x1, y1 = (float(value) for value in words[-4:])
            rects.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif words[0] == "POLYGON":
            raise ValueError(f"{path}: POLYGON shapes are not read")
    return rects


# a port's shape offset (x, y) in each DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
ROUTE = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)(?:\s+(\d+))?")
BOX = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"


def read_def(path):
    units = None
    die = None
    pins = {}
    blockages = {}
    extents = {}
    section = None
    statement = ""
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if found:
                    units = int(found.group(1))
                found = re.match(rf"DIEAREA\s+{BOX}", stripped)
                if found:
                    die = tuple(int(value) for value in found.groups())
                for name in ("PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    if re.match(rf"^{name}\s+\d+\s*;", stripped):
                        section = name
                continue
            if stripped.startswith(f"END {section}"):
                section = None
                continue
            if section in ("PINS", "BLOCKAGES"):
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                if section == "PINS":
                    name, pin = def_pin(statement, path)
                    pins[name] = pin
                else:
                    found = re.match(rf"^\s*-\s+(LAYER\s+(\w+)|PLACEMENT).*?RECT\s+{BOX}", statement)
                    if not found:
                        raise ValueError(f"{path}: cannot read blockage {statement.strip()}")
                    layer = found.group(2) or "placement"
                    blockages.setdefault(layer, []).append(tuple(int(value) for value in found.groups()[2:]))
                statement = ""
                continue

            # every point of the routing, grown by half the width where the DEF gives one
            route = ROUTE.search(stripped)
            if not route:
                continue
            layer = route.group(1)
            half = int(route.group(2)) // 2 if route.group(2) and section == "SPECIALNETS" else 0
            last = None
            for x, y in POINT.findall(stripped[route.end():]):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                box = extents.setdefault(layer, [x - half, y - half, x + half, y + half])
                box[0] = min(box[0], x - half)
                box[1] = min(box[1], y - half)
                box[2] = max(box[2], x + half)
                box[3] = max(box[3], y + half)
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    if not pins or not extents:
        raise ValueError(f"{path}: no PINS or no routing")

    def scale(box):
        return tuple(value / units for value in box)

    return {
        "die": scale(die),
        "pins": {name: (direction, use, [(layer, scale(rect)) for layer, rect in rects]) for name, (direction, use, rects) in pins.items()},
        "blockages": {layer: [scale(rect) for rect in rects] for layer, rects in blockages.items()},
        "extents": {layer: scale(box) for layer, box in extents.items()},
    }


def def_pin(statement, path):
    found = re.match(r"^\s*-\s+(\S+)", statement)
    if not found:
        raise ValueError(f"{path}: cannot read pin {statement.strip()[:80]}")
    name = found.group(1).replace("\\", "")
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
    use = re.search(r"\+\s+USE\s+(\w+)", statement)
    rects = []
    for port in re.split(r"\+\s+PORT\b", statement)[1:] or [statement]:
        shapes = re.findall(rf"\+\s+LAYER\s+(\w+)\s+(?:MASK\s+\d+\s+)?{BOX}", port)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        if not shapes or not place:
            raise ValueError(f"{path}: pin {name} has a port without a shape or a place")
        x, y, turn = int(place.group(1)), int(place.group(2)), ORIENTATIONS[place.group(3)]
        for layer, *corners in shapes:
            x0, y0, x1, y1 = (int(value) for value in corners)
            (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
            rects.append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
    return name, ((direction.group(1).lower() if direction else None), (use.group(1).upper() if use else "SIGNAL"), rects)


def inside(box, rects):
    return any(rect[0] - TOLERANCE <= box[0] and rect[1] - TOLERANCE <= box[1] and box[2] <= rect[2] + TOLERANCE and box[3] <= rect[3] + TOLERANCE
               for rect in rects)


def same_shapes(first, second):
    def ordered(shapes):
        return sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in shapes)
    left, right = ordered(first), ordered(second)
    return len(left) == len(right) and all(
        a[0] == b[0] and all(abs(p - q) <= TOLERANCE for p, q in zip(a[1], b[1])) for a, b in zip(left, right))


def interface(name):
    for edge, prefixes, layers in EDGES:
        for prefix in prefixes:
            if name.startswith(prefix) if prefix.endswith("_") else name == prefix:
                return edge, layers
    return None, ()


def check_lef(path, top, layout, ports, failures):
    size, lef_pins, obstructions = read_lef(path, top)
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    if size is None or abs(size[0] - width) > TOLERANCE or abs(size[1] - height) > TOLERANCE:
        failures.append(f"{path}: size {size}, DEF die {width:.3f} x {height:.3f}")

    def shift(rect):
        return (rect[0] - x0, rect[1] - y0, rect[2] - x0, rect[3] - y0)

    # pins: the DEF's names, directions and shapes, on the edge and layers of their interface
    def_pins = layout["pins"]
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            failures.append(f"{path}: DEF pin {name} has no pin")
            continue
        if name not in def_pins:
            failures.append(f"{path}: pin {name} is not in the DEF")
            continue
        direction, use, rects = def_pins[name]
        shapes = [(layer, shift(rect)) for layer, rect in rects]
        if lef_pins[name][0] != direction:
            failures.append(f"{path}: pin {name} is {lef_pins[name][0]}, DEF says {direction}")
        if not same_shapes(lef_pins[name][1], shapes):
            failures.append(f"{path}: pin {name} has shapes {lef_pins[name][1][:2]}, DEF {shapes[:2]}")
        if use in ("POWER", "GROUND"):
            continue
        edge, layers = interface(name)
        if edge is None:
            failures.append(f"{path}: pin {name} belongs to no interface")
            continue
        for layer, rect in lef_pins[name][1]:
            gap = {"north": height - rect[3], "south": rect[1], "west": rect[0]}[edge]
            if layer not in layers or abs(gap) > TOLERANCE:
                failures.append(f"{path}: pin {name} on {layer} at {rect}, not on the {edge} edge on {' or '.join(layers)}")
    signals = {name for name, pin in def_pins.items() if pin[1] not in ("POWER", "GROUND")}
    if set(ports) != signals:
        failures.append(f"netlist ports and DEF signal pins differ: {sorted(set(ports) ^ signals)[:6]}")

    # obstructions over all routed metal, and over the keep-out on every layer the DEF blocks
    for layer, box in sorted(layout["extents"].items()):
        if not inside(shift(box), obstructions.get(layer, [])):
            failures.append(f"{path}: metal on {layer} within {shift(box)} is not under an obstruction")
    keep_out = layout["blockages"].get("placement", [])
    if not keep_out:
        failures.append("the DEF has no placement blockage for the keep-out")
    for layer in sorted(set(layout["blockages"]) - {"placement"}):
        for rect in keep_out:
            if not inside(shift(rect), obstructions.get(layer, [])):
                failures.append(f"{path}: keep-out {shift(rect)} is not obstructed on {layer}")
    return (f"lef      {path}: {size[0]:.3f} x {size[1]:.3f} um, {len(lef_pins)} pins for {len(def_pins)} DEF pins, "
            f"metal on {' '.join(sorted(layout['extents']))}, obstructions on {' '.join(sorted(obstructions))}, "
            f"keep-out {' '.join(str(shift(rect)) for rect in keep_out)} on {' '.join(sorted(set(layout['blockages']) - {'placement'}))}")


def first_value(table):
    values = table.attributes.get("values")
    if not values:
        return None
    return float(values[0][0].split(",")[0])


# Latest clock-to-output of each output at the smallest slew and load. The
# early times stand in groups that carry an sdf_cond, so those are skipped.
def clock_to_output(pins):
    delays = {}
    for name, pin in pins.items():
        if pin.first("direction") != "output":
            continue
        late = []
        for timing in pin.children("timing"):
            if timing.first("timing_type") != "rising_edge" or timing.first("sdf_cond") is not None:
                continue
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    value = first_value(table)
                    if value is not None:
                        late.append(value)
        if late:
            delays[name] = max(late)
    return delays


# each clock's minimum period and latest insertion delay
def clock_figures(pins):
    figures = {}
    for clock in CLOCKS:
        pin = pins.get(clock)
        if pin is None:
            continue
        for timing in pin.children("timing"):
            kind = timing.first("timing_type")
            if kind not in ("minimum_period", "max_clock_tree_path"):
                continue
            values = [first_value(table) for table in timing.groups]
            values = [value for value in values if value is not None]
            if values:
                figures[f"{clock} {kind}"] = max(values)
    return figures


def check_liberty(path, top, ports, connected, held, failures):
    library = read_liberty(path)
    cells = library.children("cell")
    if [cell.args[0] for cell in cells] != [top]:
        failures.append(f"{path}: cells {[cell.args[0] for cell in cells]}, expected only {top}")
        return {}
    pins = liberty_pins(cells[0])
    unread = 0
    for name, direction in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None:
            failures.append(f"{path}: port {name} missing")
            continue
        if pin.first("direction") != direction:
            failures.append(f"{path}: port {name} is {pin.first('direction')}, netlist says {direction}")
        related = {(timing.first("related_pin"), timing.first("timing_type")) for timing in pin.children("timing")}
        clocked = {kind for clock, kind in related if clock in CLOCKS}
        if name in CLOCKS:
            if pin.first("clock") != "true":
                failures.append(f"{path}: clock {name} not marked as clock")
        elif direction == "output":
            if "rising_edge" not in clocked:
                failures.append(f"{path}: output {name} has no clock-to-output arc from clk or pclk")
        elif name not in connected or name in held:
            unread += 1
        elif not clocked & {"setup_rising", "recovery_rising"}:
            failures.append(f"{path}: input {name} has no setup arc to clk or pclk")
    for clock in CLOCKS:
        arcs = sum(1 for pin in pins.values() for timing in pin.children("timing") if timing.first("related_pin") == clock)
        if arcs == 0:
            failures.append(f"{path}: no arc relates to {clock}")
    extra = sorted(set(pins) - set(ports))
    if extra:
        failures.append(f"{path}: pins not in the netlist: {' '.join(extra[:5])}")
    return {"pins": len(pins), "unread": unread, "delays": clock_to_output(pins), "clocks": clock_figures(pins)}


def check_spef(path, top, failures):
    nets = 0
    design = None
    with open(path) as file:
        for line in file:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*D_NET "):
                nets += 1
    if design != top:
        failures.append(f"{path}: design {design}, expected {top}")
    if nets == 0:
        failures.append(f"{path}: no nets")
    return nets


# Hand-off constraints stand alone: generated, sourcing nothing, with the clocks propagated.
def check_constraints(paths, failures):
    held = {}
    for path in paths:
        lines = Path(path).read_text().splitlines()
        if not lines or not lines[0].startswith("# generated by "):
            failures.append(f"{path}: does not say that it is generated and by what")
        text = "\n".join(line for line in lines if not line.lstrip().startswith("#"))
        for word in ("source", "at_mean_arrival", "mean_clock_arrival", "read_sdc"):
            if re.search(rf"\b{word}\b", text):
                failures.append(f"{path}: uses {word}, so it does not stand alone")
        for clock in CLOCKS:
            if not re.search(rf"^create_clock -name {clock} .*\[get_ports {clock}\]", text, re.MULTILINE):
                failures.append(f"{path}: no clock {clock} on its port")
        if not re.search(r"^set_propagated_clock ", text, re.MULTILINE):
            failures.append(f"{path}: clocks are not propagated")
        held[path] = set(re.findall(r"^set_case_analysis \d \[get_ports (\w+)\]", text, re.MULTILINE))
    return held


def main():
    parser = argparse.ArgumentParser(description="Check a partition's hand-off views against its layout.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="routed netlist, for the ports")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, metavar="MODE_CORNER=FILE", help="timing views, e.g. func_SS=lvp_func_SS.lib")
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="hand-off constraints, one for each timing view")
    args = parser.parse_args()

    views = {}
    for item in args.liberty:
        name, _, path = item.partition("=")
        if not re.fullmatch(r"[a-z]+_(SS|TT|FF)", name) or not path:
            print(f"FAIL cannot read --liberty {item}")
            return 1
        views[name] = path
    for path in [args.def_file, args.netlist, args.lef, args.gds, *views.values(), *args.spef, *args.sdc]:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            print(f"FAIL {path} is missing or empty")
            return 1

    failures = []
    with open(args.gds, "rb") as file:
        if file.read(4) != b"\x00\x06\x00\x02":
            failures.append(f"{args.gds}: no GDS header record")

    ports, connected = netlist_ports(args.netlist, args.top)
    layout = read_def(args.def_file)
    print(check_lef(args.lef, args.top, layout, ports, failures))
    print(f"netlist  {args.netlist}: {len(ports)} ports")

    held = check_constraints(args.sdc, failures)
    figures = {}
    for name, path in sorted(views.items()):
        text = Path(path).read_text()
        if not text.startswith("/* generated by "):
            failures.append(f"{path}: does not say that it is generated and by what")
        if not re.search(rf"^library \({args.top}_{name}\)", text, re.MULTILINE):
            failures.append(f"{path}: library is not named {args.top}_{name}")
        constraints = [sdc for sdc in args.sdc if Path(sdc).name == f"{args.top}_{name}.sdc"]
        if len(constraints) != 1:
            failures.append(f"{path}: no hand-off constraints {args.top}_{name}.sdc")
        figures[name] = check_liberty(path, args.top, ports, connected, held.get(constraints[0], set()) if constraints else set(), failures)
        if figures[name]:
            delays = figures[name]["delays"]
            middle = statistics.median(delays.values()) if delays else float("nan")
            clocks = ", ".join(f"{clock} {value:.1f}" for clock, value in sorted(figures[name]["clocks"].items()))
            print(f"liberty  {path}: {figures[name]['pins']} pins, {figures[name]['unread']} inputs without arcs, "
                  f"clock-to-output median {middle:.1f} ps, worst {max(delays.values(), default=float('nan')):.1f} ps, {clocks}")

    # A view written with several corners loaded can carry the slow corner's
    # clock-to-output or minimum period, so every figure must shrink at each
    # faster corner of the same mode.
    for faster, slower in (("FF", "TT"), ("TT", "SS"), ("FF", "SS")):
        for mode in sorted({name.split("_")[0] for name in views}):
            quick, slow = figures.get(f"{mode}_{faster}"), figures.get(f"{mode}_{slower}")
            if not quick or not slow or (faster, slower) == ("FF", "SS") and f"{mode}_TT" in figures:
                continue
            compared = [(f"output {name} clock-to-output", delay, slow["delays"].get(name)) for name, delay in sorted(quick["delays"].items())]
            compared += [(name, value, slow["clocks"].get(name)) for name, value in sorted(quick["clocks"].items())]
            if len(quick["clocks"]) != 2 * len(CLOCKS):
                failures.append(f"{mode}_{faster} view lacks a minimum period or insertion delay of a clock")
            for name, value, other in compared:
                if other is not None and not value < other:
                    failures.append(f"{mode} {name}: {faster} {value} ps, not below {slower} {other} ps")

    for path in args.spef:
        print(f"spef     {path}: {check_spef(path, args.top, failures)} nets")
    print(f"sdc      {len(args.sdc)} files stand alone" if not any(".sdc" in failure for failure in failures) else "sdc      see failures")

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print("handoff check " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
