#!/usr/bin/env python3
"""Splice the spares and the wiring of their nets, routed in a scratch copy
with every other net held, into the DEF of the layout they were planned on."""

import argparse
import re
import sys


def sections(path):
    """The DEF as text before, inside and after each section of interest."""
    with open(path) as file:
        text = file.read()
    parts = {}
    for name in ("COMPONENTS", "NETS", "VIAS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
        if not match:
            raise ValueError(f"{path} has no {name} section")
        parts[name] = match
    return text, parts


def entries(body):
    """Entries of a section, by name, in their order."""
    found = {}
    order = []
    for chunk in re.split(r"(?m)^(?=    - )", body):
        if not chunk.strip():
            continue
        name = chunk.split()[1]
        if name in found:
            raise ValueError(f"{name} stands twice")
        found[name] = chunk
        order.append(name)
    return found, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the layout the spares were planned on")
    parser.add_argument("--routed", required=True, help="DEF of the scratch copy with the spares routed")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        base_text, base = sections(args.base)
        _, routed = sections(args.routed)
    except (OSError, ValueError) as error:
        print(f"splice FAIL: {error}")
        return 1
    if base["VIAS"].group(0) != routed["VIAS"].group(0):
        print("splice FAIL: the scratch route made vias of its own")
        return 1

    # spares with the nets on their pins, or nets alone, named without DEF's escapes
    spares = []
    nets = set()
    with open(args.plan) as file:
        for line in file:
            words = line.split()
            if words and words[0] == "cell":
                spares.append(words[2])
                for connection in words[7:]:
                    pin, net = connection.split(":")
                    nets.add(f"spare_{words[1]}_{net}" if net in ("low", "high") else net)
            elif words and words[0] == "net":
                nets.add(words[1])
    if not spares and not nets:
        print(f"splice FAIL: {args.plan} plans no spares and no nets")
        return 1

    # cells: the base's, fillers and all, with the spares added
    routed_cells, _ = entries(routed["COMPONENTS"].group(2))
    base_cells, base_cell_order = entries(base["COMPONENTS"].group(2))
    missing = [name for name in spares if name not in routed_cells]
    if missing:
        print(f"splice FAIL: {len(missing)} spares are not in the scratch route, such as {missing[0]}")
        return 1
    cell_order = base_cell_order + spares
    base_cells.update({name: routed_cells[name] for name in spares})

    # nets: the base's, the spares' nets taken from the scratch route
    routed_nets, _ = entries(routed["NETS"].group(2))
    base_nets, net_order = entries(base["NETS"].group(2))
    escaped = {name.replace("\\", ""): name for name in list(routed_nets) + list(base_nets)}
    nets = {escaped.get(name, name) for name in nets}
    for name in sorted(nets):
        if name not in routed_nets:
            print(f"splice FAIL: net {name} is not in the scratch route")
            return 1
        pins = len(re.findall(r"\( \S+ \S+ \)", routed_nets[name].split("+")[0]))
        if "+ ROUTED" not in routed_nets[name] and pins > 1:
            print(f"splice FAIL: net {name} has no wiring in the scratch route")
            return 1
        if name not in base_nets:
            net_order.append(name)
        base_nets[name] = routed_nets[name]

    components = f"COMPONENTS {len(cell_order)} ;\n" + "".join(base_cells[name] for name in cell_order) + "END COMPONENTS\n"
    net_text = f"NETS {len(net_order)} ;\n" + "".join(base_nets[name] for name in net_order) + "END NETS\n"
    spans = sorted([(base["COMPONENTS"].span(), components), (base["NETS"].span(), net_text)])
    out = []
    position = 0
    for (start, end), replacement in spans:
        out.append(base_text[position:start])
        out.append(replacement)
        position = end
    out.append(base_text[position:])
    with open(args.output, "w") as file:
        file.write("".join(out))
    print(f"spliced {len(spares)} spares and {len(nets)} nets into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
