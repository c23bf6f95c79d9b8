#!/usr/bin/env python3
import argparse
import os
import re
import sys

from scan_chains import read_netlist
from spare_map import SpareError, map_flops, read_map

CHAIN_CLOCKS = ["clk"] * 8 + ["pclk"]
PHASE_CLOCKS = {"both": {"clk", "pclk"}, "clk": {"clk"}, "pclk": {"pclk"}}
EXTRA_CYCLES = 128
MINIMUM_WINDOW = 64


def chain_plan(path):
    members = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 2 and fields[0].isdigit():
                members.setdefault(int(fields[0]), []).append(fields[1])
    return members


def scan_flops(path):
    with open(path) as file:
        return len(re.findall(r"\.SI\s*\(", file.read()))


# spare flops against the netlist and the chain plan
def spare_problems(spares, netlist, plan):
    cells = read_netlist(netlist)[0]
    chained = {flop: chain for chain, members in plan.items() for flop in members}
    problems = []
    for name in sorted(spares):
        if name not in cells:
            problems.append(f"spare flop {name} of the map is not in the netlist")
        elif "SI" not in cells[name][1]:
            problems.append(f"spare flop {name} is a {cells[name][0]} without a scan input in the netlist")
        elif name in chained:
            problems.append(f"spare flop {name} lies on chain {chained[name]}")
    flops = {name for name, (cell, pins) in cells.items() if "SI" in pins}
    for name in sorted(flops - set(chained) - set(spares))[:10]:
        problems.append(f"scan flop {name} is on no chain and not in the map")
    return len(flops), problems


def read_log(path):
    traces = {}
    finished = False
    with open(path, errors="replace") as file:
        for line in file:
            match = re.match(r"^scan (\w+) chain (\d+) (in|out) ([01xzXZ]*)\s*$", line)
            if match:
                phase, chain, kind, bits = match.groups()
                traces.setdefault((phase, int(chain)), {})[kind] = bits.lower()
            elif line.strip() == "SCAN SHIFT DONE":
                finished = True
    return traces, finished


# Every delay whose shifted input equals the output over the rest of the
# trace, as (delay, inverted). A chain of N inverting flops gives N and N odd.
def delays(pattern, observed):
    inverse = pattern.translate(str.maketrans("01", "10"))
    found = []
    for delay in range(1, len(pattern) - MINIMUM_WINDOW + 1):
        tail = observed[delay:]
        if tail == pattern[:len(tail)]:
            found.append((delay, False))
        elif tail == inverse[:len(tail)]:
            found.append((delay, True))
    return found


# other chains' inputs that a broken chain's output returns
def sources(traces, phase, chain, observed):
    found = []
    for other in range(len(CHAIN_CLOCKS)):
        pattern = traces.get((phase, other), {}).get("in")
        if other == chain or not pattern or len(pattern) != len(observed):
            continue
        for delay, inverted in delays(pattern, observed):
            found.append(f"chain {chain}, phase {phase}: scan_out[{chain}] returns scan_in[{other}] after {delay} "
                         f"cycles{', inverted' if inverted else ''}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Judges a scan shift simulation of the stitched netlist.")
    parser.add_argument("--chains", required=True, help="chain membership written when the chains were stitched")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", help="simulation log")
    parser.add_argument("--cycles", action="store_true", help="print the shift cycles a phase and stop")
    parser.add_argument("--spares", help="spare map whose flops stay off the chains")
    arguments = parser.parse_args()

    for path in (arguments.chains, arguments.netlist):
        if not os.path.isfile(path):
            print(f"scan shift FAIL: no file {path}")
            return 1
    plan = chain_plan(arguments.chains)
    if sorted(plan) != list(range(len(CHAIN_CLOCKS))):
        print(f"scan shift FAIL: {arguments.chains} lists chains {sorted(plan)}, expected 0 to {len(CHAIN_CLOCKS) - 1}")
        return 1
    expected = {chain: len(members) for chain, members in plan.items()}
    spares = {}
    if arguments.spares:
        try:
            spares = map_flops(read_map(arguments.spares))
        except SpareError as error:
            print(f"scan shift FAIL: {error}")
            return 1
    if arguments.cycles:
        print(max(expected.values()) + EXTRA_CYCLES)
        return 0

    if not arguments.log or not os.path.isfile(arguments.log):
        print(f"scan shift FAIL: no simulation log {arguments.log}")
        return 1
    traces, finished = read_log(arguments.log)
    failures = []
    if not finished:
        failures.append("the simulation did not finish")

    planned = sum(expected.values())
    if arguments.spares:
        flops, problems = spare_problems(spares, arguments.netlist, plan)
        failures += problems
        if flops - len(spares) != planned:
            failures.append(f"the netlist has {flops - len(spares)} scan flops besides {len(spares)} spare flops, "
                            f"the chains hold {planned}")
    else:
        flops = scan_flops(arguments.netlist)
        if flops != planned:
            failures.append(f"the netlist has {flops} scan flops, the chains hold {planned}")

    print(f"scan shift of {arguments.netlist}")
    print(f"{'chain':>5} {'clock':>5} {'planned':>7} {'measured':>8} {'inverted':>8}  phases")
    for chain, clock in enumerate(CHAIN_CLOCKS):
        measured = set()
        notes = []
        for phase, clocks in PHASE_CLOCKS.items():
            trace = traces.get((phase, chain), {})
            pattern, observed = trace.get("in"), trace.get("out")
            if pattern is None or observed is None or len(pattern) != len(observed) or not pattern:
                failures.append(f"chain {chain}: no trace of phase {phase}")
                continue
            if clock in clocks:
                found = delays(pattern, observed)
                if len(found) != 1:
                    failures.append(f"chain {chain}, phase {phase}: scan_in[{chain}] reaches scan_out[{chain}] "
                                    + (f"at {len(found)} delays" if found else "at no delay (broken, or longer than "
                                       f"{len(pattern) - MINIMUM_WINDOW} cycles)"))
                    failures += sources(traces, phase, chain, observed)
                    notes.append(f"{phase} broken")
                    continue
                delay, inverted = found[0]
                measured.add((delay, inverted))
                notes.append(f"{phase} {delay}")
            else:
                # the chain's own clock is stopped, so its output must hold
                if len(set(observed)) != 1 or observed[-1] not in "01":
                    failures.append(f"chain {chain}, phase {phase}: scan_out[{chain}] moves while {clock} is stopped")
                    notes.append(f"{phase} moves")
                else:
                    notes.append(f"{phase} held")
        if len(measured) == 1:
            delay, inverted = measured.pop()
            if delay != expected[chain]:
                failures.append(f"chain {chain}: {delay} flops measured, {expected[chain]} planned")
            if inverted != bool(delay % 2):
                failures.append(f"chain {chain}: output {'inverted' if inverted else 'true'} after {delay} inverting flops")
            shown = (str(delay), "yes" if inverted else "no")
        else:
            if len(measured) > 1:
                failures.append(f"chain {chain}: phases measure different lengths")
            shown = ("-", "-")
        print(f"{chain:>5} {clock:>5} {expected[chain]:>7} {shown[0]:>8} {shown[1]:>8}  {', '.join(notes)}")

    if arguments.spares:
        print(f"spare flops: {len(spares)}, off the chains, from {arguments.spares}")
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"scan shift FAIL: {len(failures)} problems")
        return 1
    print(f"scan shift PASS: {planned} scan flops on {len(CHAIN_CLOCKS)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
