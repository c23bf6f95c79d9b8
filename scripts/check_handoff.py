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
        shapes = len(re.findall(r"^\s*(?:RECT|POLYGON)\b", pin, re.MULTILINE))
        pins[name] = (direction.group(1).lower() if direction else None, shapes)
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def def_die(path):
    units = None
    with open(path) as file:
        for line in file:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found and units:
                x0, y0, x1, y1 = (int(value) for value in found.groups())
                return (x1 - x0) / units, (y1 - y0) / units
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path}: no UNITS and DIEAREA ahead of the components")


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


def check_liberty(path, top, ports, connected, failures):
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
        elif name not in connected:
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


def check_constraints(paths, failures):
    for path in paths:
        text = Path(path).read_text()
        for name in re.findall(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]", text, re.MULTILINE):
            if not (Path(path).parent / name).is_file():
                failures.append(f"{path}: sources {name}, which is not beside it")
        for name in re.findall(r"^\s*source\s+(/\S+)", text, re.MULTILINE):
            if not Path(name).is_file():
                failures.append(f"{path}: sources {name}, which does not exist")


def main():
    parser = argparse.ArgumentParser(description="Check a partition's hand-off views against its layout.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die area")
    parser.add_argument("--netlist", required=True, help="routed netlist, for the ports")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--slow", required=True, help="Liberty view of the slow corner")
    parser.add_argument("--typical", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="mode constraints")
    args = parser.parse_args()

    failures = []
    for path in [args.def_file, args.netlist, args.lef, args.gds, args.slow, args.typical, args.fast, *args.spef, *args.sdc]:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            print(f"FAIL {path} is missing or empty")
            return 1

    with open(args.gds, "rb") as file:
        if file.read(4) != b"\x00\x06\x00\x02":
            failures.append(f"{args.gds}: no GDS header record")

    ports, connected = netlist_ports(args.netlist, args.top)
    die = def_die(args.def_file)
    size, lef_pins = read_lef(args.lef, args.top)
    if size is None or abs(size[0] - die[0]) > 0.0005 or abs(size[1] - die[1]) > 0.0005:
        failures.append(f"{args.lef}: size {size}, DEF die {die[0]:.3f} x {die[1]:.3f}")
    for name, direction in sorted(ports.items()):
        if name not in lef_pins:
            failures.append(f"{args.lef}: port {name} has no pin")
        elif lef_pins[name][0] != direction or lef_pins[name][1] == 0:
            failures.append(f"{args.lef}: pin {name} is {lef_pins[name][0]} with {lef_pins[name][1]} shapes")
    print(f"lef      {args.lef}: {size[0]:.3f} x {size[1]:.3f} um, {len(lef_pins)} pins for {len(ports)} ports")

    views = {}
    for corner, path in (("slow", args.slow), ("typical", args.typical), ("fast", args.fast)):
        views[corner] = check_liberty(path, args.top, ports, connected, failures)
        if views[corner]:
            delays = views[corner]["delays"]
            middle = statistics.median(delays.values()) if delays else float("nan")
            clocks = ", ".join(f"{name} {value:.1f}" for name, value in sorted(views[corner]["clocks"].items()))
            print(f"liberty  {path}: {views[corner]['pins']} pins, {views[corner]['unread']} unread inputs without arcs, "
                  f"clock-to-output median {middle:.1f} ps, worst {max(delays.values(), default=float('nan')):.1f} ps, {clocks}")

    # A view written with several corners loaded can carry the slow corner's
    # clock-to-output or minimum period, so every figure must shrink at each
    # faster corner.
    if all(views.values()):
        for faster, slower in (("fast", "typical"), ("typical", "slow")):
            figures = [(f"output {name} clock-to-output", delay, views[slower]["delays"].get(name))
                       for name, delay in sorted(views[faster]["delays"].items())]
            figures += [(name, value, views[slower]["clocks"].get(name)) for name, value in sorted(views[faster]["clocks"].items())]
            if len(views[faster]["clocks"]) != 2 * len(CLOCKS):
                failures.append(f"{faster} view lacks a minimum period or insertion delay of a clock")
            for name, value, other in figures:
                if other is not None and not value < other:
                    failures.append(f"{name}: {faster} {value} ps, not below {slower} {other} ps")

    for path in args.spef:
        print(f"spef     {path}: {check_spef(path, args.top, failures)} nets")
    check_constraints(args.sdc, failures)

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print("handoff check " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
