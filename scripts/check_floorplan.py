#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys

from spare_map import map_flops, read_map

try:
    import odb
except ImportError:
    odb = None

UTILISATION_PCT = 53.0
ASPECT_RATIO = 1.4
ASPECT_TOLERANCE = 0.002
KEEP_OUT_UM = 24.0
KEEP_OUT_TOLERANCE_UM = 0.5
PIN_EDGE_TOLERANCE_UM = 0.5
TOP_SIGNAL_LAYER = "M7"
MACROS = {"fakeram_256x64": ("MY", 8), "fakeram7_256x34": ("R0", 8)}
PIN_SIDES = [
    ("disp_", "north"),
    ("ren_", "north"),
    ("wb_", "south"),
    ("lsu_", "south"),
    ("apb_", "west"),
    ("scan_", "west"),
]
WEST_PORTS = {"clk", "pclk", "rst_n", "presetn"}
PIN_LAYERS = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "west": {"M4", "M6"}}
CHAIN_CLOCKS = ["clk"] * 8 + ["pclk"]


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, passed, name, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
        if not passed:
            self.failures += 1

    def note(self, name, text):
        print(f"      {name}: {text}")

    def detail(self, lines, limit=10):
        for line in lines[:limit]:
            print(f"        {line}")
        if len(lines) > limit:
            print(f"        ... and {len(lines) - limit} more")


def read_make_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as file:
            text = file.read().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#", 1)[0].strip()
            match = re.match(r"^(?:export\s+|override\s+)*([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
            if not match:
                continue
            name, operator, value = match.groups()
            if operator == "?=" and name in settings:
                continue
            if operator == "+=" and name in settings:
                value = settings[name] + " " + value
            settings[name] = value.strip()
    return settings


# make evaluates the flow's own settings, so that its functions and includes count
def make_value(configs, name):
    arguments = ["make", "--no-print-directory", "-s"]
    for config in configs:
        arguments += ["-f", config]
    arguments += ["--eval", "print-setting: ; @echo $(" + name + ")", "print-setting"]
    result = subprocess.run(arguments, capture_output=True, text=True, stdin=subprocess.DEVNULL)
    if result.returncode != 0:
        raise RuntimeError(f"make could not read {' '.join(configs)}: {result.stderr.strip()}")
    return result.stdout.strip()


def flow_setting(configs, platform_settings, name):
    value = make_value(configs, name)
    if value:
        return value, "the flow's settings"
    value = platform_settings.get(name, "")
    return value, "the platform's default"


def load_design(arguments, platform_dir):
    database = odb.dbDatabase.create()
    if arguments.odb:
        odb.read_db(database, arguments.odb)
        return database.getChip().getBlock()

    lefs = list(arguments.lef)
    if not lefs:
        lefs.append(os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef"))
        lefs += sorted(glob.glob(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        lefs += [os.path.join(platform_dir, "lef", f"{name}.lef") for name in MACROS]
    for path in lefs:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"no LEF file {path}")
        odb.read_lef(database, path)
    odb.read_def(database.getTech(), arguments.defin)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise RuntimeError(f"{arguments.defin} could not be read")
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def pin_names(master):
    return {mterm.getName() for mterm in master.getMTerms()}


def is_scan_flop(master):
    return {"SI", "SE", "CLK"} <= pin_names(master)


def is_clock_gate(master):
    return "GCLK" in pin_names(master)


def has_asynchronous_reset(master):
    return bool(pin_names(master) & {"RESETN", "SETN", "RESET", "SET", "RN", "SN"})


def is_register(master):
    return not master.isBlock() and "CLK" in pin_names(master) and not is_clock_gate(master)


def signal_pins(master, direction):
    return [m for m in master.getMTerms() if m.getSigType() in ("SIGNAL", "CLOCK") and m.getIoType() == direction]


def is_buffer(master):
    return (not master.isBlock() and "CLK" not in pin_names(master)
            and len(signal_pins(master, "INPUT")) == 1 and len(signal_pins(master, "OUTPUT")) == 1)


def outline(block, report):
    die = block.getDieArea()
    core = block.getCoreArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    ratio = width / height if height else 0.0
    report.result(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO and width > height, "outline",
                  f"die {width:.3f} x {height:.3f} um (width over height {ratio:.4f}, target {ASPECT_RATIO}), "
                  f"core {microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um")


def utilisation_setting(configs, platform_settings):
    value, origin = flow_setting(configs, platform_settings, "CORE_UTILIZATION")
    if value:
        return float(value), f"CORE_UTILIZATION in {origin}"
    for name in ("PRE_FLOORPLAN_TCL", "FLOORPLAN_TCL"):
        for script in make_value(configs, name).split():
            if not os.path.isfile(script):
                continue
            with open(script) as file:
                match = re.search(r"^\s*set\s+(?:core_)?utili[sz]ation\s+([0-9.]+)\s*$", file.read(), re.MULTILINE)
            if match:
                fraction = float(match.group(1))
                return (fraction * 100.0 if fraction <= 1.0 else fraction), f"{name} ({os.path.relpath(script)})"
    return None, "neither CORE_UTILIZATION nor a floorplan script that sets the utilization"


def utilisation(block, configs, platform_settings, report):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
    measured = 100.0 * (cell_area + macro_area) / core_area if core_area else 0.0
    report.note("utilisation", f"cells {cell_area:.0f} um2 and macros {macro_area:.0f} um2 over a core of "
                f"{core_area:.0f} um2: {measured:.1f}%")
    value, origin = utilisation_setting(configs, platform_settings)
    if value is None:
        report.result(False, "utilisation", f"the flow states {origin} (target {UTILISATION_PCT:g}%)")
        return
    report.result(abs(value - UTILISATION_PCT) < 1e-6, "utilisation",
                  f"{value:g}% from {origin} (target {UTILISATION_PCT:g}%), placed {measured:.1f}%")


def keep_out(block, report):
    core = box_um(block, block.getCoreArea())
    centre_x = core[0] + (core[2] - core[0]) * 2.0 / 3.0
    top = (core[1] + core[3]) / 2.0
    expected = (centre_x - KEEP_OUT_UM / 2, top - KEEP_OUT_UM, centre_x + KEEP_OUT_UM / 2, top)
    report.note("keep-out", "expected at ({:.2f}, {:.2f}) to ({:.2f}, {:.2f}) um".format(*expected))

    found = None
    for blockage in block.getBlockages():
        shape = box_um(block, blockage.getBBox())
        if all(abs(a - b) <= KEEP_OUT_TOLERANCE_UM for a, b in zip(shape, expected)):
            found = (blockage, shape)
            break
    if found is None:
        report.result(False, "keep-out", f"no placement blockage within {KEEP_OUT_TOLERANCE_UM} um of the expected box")
        return
    blockage, shape = found
    hard = not blockage.isSoft() and blockage.getMaxDensity() in (0, 0.0, 100, 100.0)
    report.result(hard, "keep-out", "placement blockage at ({:.2f}, {:.2f}) to ({:.2f}, {:.2f}) um, {}".format(
        *shape, "hard" if hard else f"soft or partial (density {blockage.getMaxDensity()})"))

    inside = []
    for inst in block.getInsts():
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        if overlap(box_um(block, inst.getBBox()), shape) > 0.0:
            inside.append(f"{inst.getName()} ({inst.getMaster().getName()})")
    report.result(not inside, "keep-out", f"{len(inside)} cells or macros inside")
    report.detail(inside)

    layers = sorted({o.getBBox().getTechLayer().getName() for o in block.getObstructions()
                     if o.getBBox().getTechLayer() is not None
                     and overlap(box_um(block, o.getBBox()), shape) >= 0.9 * KEEP_OUT_UM ** 2})
    report.note("keep-out", f"routing obstructions over it on: {', '.join(layers) if layers else 'none'}")


def expected_side(name):
    base = name.split("[", 1)[0]
    if base in WEST_PORTS:
        return "west"
    for prefix, side in PIN_SIDES:
        if base.startswith(prefix):
            return side
    return None


def pins(block, report):
    die = box_um(block, block.getDieArea())
    wrong = []
    checked = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = expected_side(name)
        if side is None:
            wrong.append(f"{name}: no side is defined for this port")
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            wrong.append(f"{name}: not placed")
            continue
        checked += 1
        for box in boxes:
            shape = box_um(block, box)
            distances = {
                "west": shape[0] - die[0],
                "south": shape[1] - die[1],
                "east": die[2] - shape[2],
                "north": die[3] - shape[3],
            }
            edge = min(distances, key=distances.get)
            layer = box.getTechLayer().getName() if box.getTechLayer() else "?"
            if distances[edge] > PIN_EDGE_TOLERANCE_UM:
                wrong.append(f"{name}: {distances[edge]:.2f} um inside the die, expected on the {side} edge")
            elif edge != side:
                wrong.append(f"{name}: on the {edge} edge, expected {side}")
            elif layer not in PIN_LAYERS[side]:
                wrong.append(f"{name}: on {layer}, expected {' or '.join(sorted(PIN_LAYERS[side]))}")
    report.result(not wrong and checked > 0, "pins", f"{checked} signal pins placed, {len(wrong)} on a wrong edge or layer")
    report.detail(wrong)


def macros(block, report):
    counts = {name: 0 for name in MACROS}
    wrong = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = master.getName()
        if name not in MACROS:
            wrong.append(f"{inst.getName()}: unexpected macro {name}")
            continue
        counts[name] += 1
        orient = inst.getOrient()
        if orient != MACROS[name][0]:
            wrong.append(f"{inst.getName()} ({name}): {orient}, expected {MACROS[name][0]}")
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            wrong.append(f"{inst.getName()} ({name}): not placed")
    for name, (orient, count) in MACROS.items():
        if counts[name] != count:
            wrong.append(f"{name}: {counts[name]} placed, expected {count}")
    summary = ", ".join(f"{counts[name]} {name} {orient}" for name, (orient, _) in MACROS.items())
    report.result(not wrong, "macros", f"{sum(counts.values())} macros ({summary}), {len(wrong)} problems")
    report.detail(wrong)


def routing_layers(block, configs, platform_settings, report):
    tech = block.getTech()
    limit = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    setting, origin = flow_setting(configs, platform_settings, "MAX_ROUTING_LAYER")
    if not setting:
        report.result(False, "routing layers", "neither the flow nor the platform sets MAX_ROUTING_LAYER")
        return
    layer = tech.findLayer(setting)
    if layer is None or layer.getRoutingLevel() == 0:
        report.result(False, "routing layers", f"MAX_ROUTING_LAYER = {setting} is no routing layer")
        return
    report.result(layer.getRoutingLevel() <= limit, "routing layers",
                  f"MAX_ROUTING_LAYER = {setting} from {origin} (signals up to {TOP_SIGNAL_LAYER})")


def clock_root(iterm, cache):
    net = iterm.getNet()
    seen = []
    while net is not None and len(seen) < 100:
        if net.getName() in cache:
            root = cache[net.getName()]
            break
        seen.append(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            root = ports[0]
            break
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1:
            root = None
            break
        driver = drivers[0].getInst()
        master = driver.getMaster()
        if is_clock_gate(master):
            source = driver.findITerm("CLK")
        elif is_buffer(master):
            source = next(i for i in driver.getITerms() if i.isInputSignal())
        else:
            root = None
            break
        net = source.getNet()
    else:
        root = None
    for name in seen:
        cache[name] = root
    return root


def successors(net, flops):
    found = []
    pending = [net]
    visited = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in visited:
            continue
        visited.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(bterm.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getName() in flops and iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif is_buffer(inst.getMaster()):
                pending += [i.getNet() for i in inst.getITerms() if i.isOutputSignal()]
    return found


def chains(block, arguments, report):
    flops = {}
    synchronisers = []
    unscanned = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_scan_flop(master):
            flops[inst.getName()] = inst
        elif is_register(master):
            name = f"{inst.getName()} ({master.getName()})"
            if has_asynchronous_reset(master) or any(fnmatch.fnmatchcase(inst.getName(), p) for p in arguments.unscanned):
                synchronisers.append(name)
            else:
                unscanned.append(name)

    # spare flops stay in the tracing, so that one stitched into a chain is seen
    spares = set(arguments.spare_flops)
    spare_problems = []
    for name in sorted(spares):
        inst = block.findInst(name)
        if inst is None:
            spare_problems.append(f"{name}: in the map but not in the layout")
        elif name not in flops:
            spare_problems.append(f"{name}: a {inst.getMaster().getName()} without a scan input")
    chained = len(flops) - len(spares & set(flops))

    report.result(not unscanned, "scan flops",
                  f"{chained} scan flops, {len(synchronisers)} reset synchroniser flops left out, "
                  f"{len(unscanned)} other registers without scan")
    report.detail(unscanned)
    report.note("scan flops", "left out: " + (", ".join(synchronisers) or "none"))

    cache = {}
    placed = {}
    for index, clock in enumerate(CHAIN_CLOCKS):
        name = f"scan_in[{index}]"
        port = block.findBTerm(name)
        if port is None or port.getNet() is None:
            report.result(False, f"chain {index}", f"{name} is missing or unconnected")
            continue
        problems = []
        length = 0
        ending = None
        link = successors(port.getNet(), flops)
        while True:
            if not link:
                problems.append(f"the chain ends after {length} flops")
                break
            if len(link) > 1:
                names = [step if isinstance(step, str) else step.getName() for step in link]
                problems.append(f"the chain forks after {length} flops, to {', '.join(names[:4])}")
                break
            step = link[0]
            if isinstance(step, str):
                ending = step
                break
            if step.getName() in placed:
                problems.append(f"{step.getName()} is already on chain {placed[step.getName()]}")
                break
            if step.getName() in spares:
                problems.append(f"{step.getName()} is a spare flop of the map")
                spare_problems.append(f"{step.getName()}: on chain {index}")
            placed[step.getName()] = index
            length += 1
            root = clock_root(step.findITerm("CLK"), cache)
            if root != clock:
                problems.append(f"{step.getName()} is clocked from {root}, expected {clock}")
            last = step
            outputs = [i.getNet() for i in step.getITerms() if i.isOutputSignal()]
            link = [s for net in outputs for s in successors(net, flops)]
        if ending is not None and ending != f"scan_out[{index}]":
            problems.append(f"ends at {ending}, expected scan_out[{index}]")
        if ending is not None and length and any(fnmatch.fnmatchcase(last.getName(), p) for p in arguments.first_stage):
            problems.append(f"ends on {last.getName()}, a synchroniser's first stage")
        report.result(not problems and length > 0, f"chain {index}",
                      f"{length} flops on {clock}, {name} to {ending or 'nowhere'}")
        report.detail(problems)

    missing = sorted(set(flops) - set(placed) - spares)
    report.result(not missing, "chains", f"{len(set(placed) - spares)} of {chained} scan flops on a chain")
    report.detail(missing)
    if arguments.spares:
        report.result(not spare_problems, "spare flops", f"{len(spares)} from {arguments.spares}, left out of the chains")
        report.detail(spare_problems)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout and the flow's settings to the floorplan and scan targets.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="defin", help="placed DEF")
    source.add_argument("--odb", help="placed database that OpenROAD can read")
    parser.add_argument("--config", action="append", default=[], required=True,
                        help="the flow's make settings (repeat for included files)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files in place of the kit's (technology first)")
    parser.add_argument("--chains", action="store_true", help="also trace the scan chains (after stitching)")
    parser.add_argument("--unscanned", action="append", default=[],
                        help="instance pattern of further registers that stay without scan, beside those with an asynchronous reset")
    parser.add_argument("--first-stage", action="append", default=None,
                        help="instance pattern of synchroniser first stages (default *first_stage*)")
    parser.add_argument("--spares", help="spare map whose flops stay off the chains")
    arguments = parser.parse_args()
    arguments.first_stage = arguments.first_stage or ["*first_stage*"]

    for path in arguments.config + [arguments.defin or arguments.odb]:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"no file {path}")
    arguments.spare_flops = map_flops(read_map(arguments.spares)) if arguments.spares else {}
    platform_name = make_value(arguments.config, "PLATFORM") or "asap7"
    platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", platform_name)
    platform_config = os.path.join(platform_dir, "config.mk")
    platform_settings = read_make_settings([platform_config]) if os.path.isfile(platform_config) else {}

    block = load_design(arguments, platform_dir)
    print(f"floorplan check of {block.getName()} from {arguments.defin or arguments.odb}")
    report = Report()
    outline(block, report)
    utilisation(block, arguments.config, platform_settings, report)
    keep_out(block, report)
    pins(block, report)
    macros(block, report)
    routing_layers(block, arguments.config, platform_settings, report)
    if arguments.chains:
        chains(block, arguments, report)
    else:
        report.note("chains", "not traced (give --chains once the chains are stitched)")

    if report.failures:
        print(f"floorplan check FAIL: {report.failures} failed")
        return 1
    print("floorplan check PASS")
    return 0


if __name__ == "__main__":
    if odb is None:
        script = os.path.abspath(__file__)
        try:
            os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", script] + sys.argv[1:])
        except OSError as error:
            print(f"floorplan check FAIL: openroad could not be started ({error})")
            sys.exit(2)
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"floorplan check FAIL: could not run ({type(error).__name__}: {error})")
        sys.exit(2)
