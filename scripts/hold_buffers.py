import argparse
import collections
import re
import sys

from openroad import Design, Tech

CLASSES = [
    "scan shift input",
    "functional register input",
    "input-port register",
    "macro pin",
    "output port",
    "other",
    "several classes",
]
MACRO_PINS = {"wd_in": "write data", "addr_in": "address", "we_in": "write enable", "ce_in": "chip enable"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
REGISTER = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
PLAIN = re.compile(r"^(AND|NAND|OR|NOR|XOR|XNOR|AO|OA|AOI|OAI|MAJ|FA|HA|TIE)")


def fail(message):
    print(f"hold buffers FAIL: {message}")
    sys.exit(1)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]


def output_net(inst):
    nets = output_nets(inst)
    if len(nets) != 1:
        fail(f"{inst.getName()} ({inst.getMaster().getName()}) has {len(nets)} connected outputs")
    return nets[0]


# An input-port register has an input port in the fan-in cone of its D pin,
# through any gates but no register.
def from_input_port(net, cache):
    if net.getId() in cache:
        return cache[net.getId()]
    stack = [(net, False)]
    while stack:
        net, expanded = stack.pop()
        if net.getId() in cache:
            continue
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            cache[net.getId()] = True
            continue
        source = driver(net)
        name = source.getInst().getMaster().getName() if source else ""
        if source is None or not (BUFFER.match(name) or INVERTER.match(name) or PLAIN.match(name)):
            cache[net.getId()] = False
            continue
        inputs = [iterm.getNet() for iterm in source.getInst().getITerms() if iterm.isInputSignal() and iterm.getNet()]
        if expanded:
            cache[net.getId()] = any(cache.get(other.getId(), False) for other in inputs)
            continue
        stack.append((net, True))
        stack += [(other, False) for other in inputs if other.getId() not in cache]
    return cache[net.getId()]


def endpoint_class(iterm, cache):
    inst = iterm.getInst()
    master = inst.getMaster()
    name = master.getName()
    pin = iterm.getMTerm().getName()
    if master.isBlock():
        base = pin.split("[")[0]
        if base not in MACRO_PINS:
            fail(f"macro pin {inst.getName()}/{pin} is of no known kind")
        return "macro pin", MACRO_PINS[base]
    if SCAN_FLOP.match(name) and pin == "SI":
        return "scan shift input", "SI"
    if REGISTER.match(name) and pin == "D":
        if from_input_port(iterm.getNet(), cache):
            return "input-port register", "D"
        return "functional register input", "D"
    if SCAN_FLOP.match(name) and pin == "SE":
        return "other", "scan enable"
    if CLOCK_GATE.match(name) and pin in ("ENA", "SE"):
        return "other", "clock gate enable"
    if REGISTER.match(name) and pin in ("SETN", "RESETN"):
        return "other", "asynchronous set or reset"
    fail(f"endpoint {inst.getName()}/{pin} ({name}) is of no known class")


# forward through buffers, inverters and other gates to the timing endpoints
def endpoints(net, seen, cache):
    found = []
    pending = [net]
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("output port", "port", bterm.getName()))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            name = master.getName()
            if master.isBlock() or REGISTER.match(name) or CLOCK_GATE.match(name):
                found.append((*endpoint_class(iterm, cache), f"{inst.getName()}/{iterm.getMTerm().getName()}"))
            elif BUFFER.match(name) or INVERTER.match(name) or PLAIN.match(name):
                pending += output_nets(inst)
            else:
                fail(f"{inst.getName()} is a {name}, neither a known gate nor an endpoint")
    return found


def main():
    parser = argparse.ArgumentParser(description="Counts the hold repair's buffers by the class of the endpoints they serve.")
    parser.add_argument("--def", dest="defin", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--pattern", default=r"hold\d+", help="instance names of the hold repair's buffers")
    parser.add_argument("--list", help="write each buffer with its class and endpoints here")
    arguments = parser.parse_args(sys.argv[1:])

    tech = Tech()
    for lef in arguments.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(arguments.defin)
    block = design.getBlock()
    if block is None:
        fail(f"no design read from {arguments.defin}")

    pattern = re.compile(arguments.pattern)
    counts = collections.Counter()
    kinds = collections.Counter()
    placed = 0
    buffers = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and not re.match(r"^(FILLER|TAPCELL|DECAP)", master.getName()):
            placed += 1
        if not pattern.fullmatch(inst.getName()):
            continue
        if not BUFFER.match(master.getName()):
            fail(f"{inst.getName()} is a {master.getName()}, not a buffer")
        buffers.append(inst)
    if not buffers:
        fail(f"no instance matches {arguments.pattern} in {arguments.defin}")

    listing = open(arguments.list, "w") if arguments.list else None
    cache = {}
    for inst in buffers:
        found = endpoints(output_net(inst), set(), cache)
        if not found:
            fail(f"{inst.getName()} reaches no endpoint")
        classes = sorted({kind for kind, _, _ in found})
        kind = classes[0] if len(classes) == 1 else "several classes"
        counts[kind] += 1
        if kind in ("macro pin", "other"):
            for detail in sorted({detail for found_kind, detail, _ in found if found_kind == kind}):
                kinds[(kind, detail)] += 1
        if listing:
            pins = " ".join(sorted({pin for _, _, pin in found}))
            listing.write(f"{inst.getName()} {kind.replace(' ', '_')} {pins}\n")
    if listing:
        listing.close()

    print(f"hold buffers of {arguments.defin}")
    print(f"{'class':<28} {'buffers':>8}")
    for kind in CLASSES:
        print(f"{kind:<28} {counts[kind]:>8}")
    print(f"{'total':<28} {len(buffers):>8}")
    for (kind, detail), count in sorted(kinds.items()):
        print(f"  {kind}, {detail}: {count}")
    print(f"placed cells without fill, taps and macros: {placed}")


main()
