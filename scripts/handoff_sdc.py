#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HELPER = re.compile(r"^\s*source\s+/\S+\s*$")
SHARED = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] ((?:\S+ )*\S+)\]\s*$")
OUTSIDE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(?:(-max|-min)\s+)?(.*)$")


# the first word of a Tcl line, with brackets and braces kept whole
def first_word(text):
    depth = 0
    for position, character in enumerate(text):
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        elif character.isspace() and depth == 0:
            return text[:position], text[position:]
    return text, ""


def expression(value):
    if value.startswith("[expr {") and value.endswith("}]"):
        return value[len("[expr {"):-2]
    return value


def inline(path, seen):
    lines = []
    for line in Path(path).read_text().splitlines():
        shared = SHARED.match(line)
        if shared:
            target = Path(path).parent.joinpath(*shared.group(1).split())
            if target in seen:
                raise ValueError(f"{path}: {target} is sourced twice")
            seen.add(target)
            lines.extend(inline(target, seen))
        else:
            lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write a mode's constraints as one file, with the measured mean clock arrivals as numbers.")
    parser.add_argument("--sdc", required=True, help="the mode's constraints")
    parser.add_argument("--arrivals", required=True, help="flat timing report with 'mean arrival CLOCK PS' lines")
    parser.add_argument("--run", required=True, help="name of the run that measured the arrivals")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    arrivals = {}
    means = {}
    number = r"(-?[\d.]+(?:e-?\d+)?)"
    for line in Path(args.arrivals).read_text().splitlines():
        found = re.match(rf"^reference (\w+) (\S+) early {number} late {number}$", line)
        if found:
            arrivals[found.group(1)] = {"pin": found.group(2), "-min": float(found.group(3)), "-max": float(found.group(4))}
        found = re.match(rf"^mean arrival (\w+) {number}$", line)
        if found:
            means[found.group(1)] = float(found.group(2))
    if not arrivals or set(arrivals) != set(means):
        print(f"handoff_sdc: {args.arrivals} lacks a reference register or a mean arrival")
        return 1

    outside = {}
    body = []
    for line in inline(args.sdc, set()):
        if HELPER.match(line):
            body.append("# Each budget counts from the register nearest the mean clock arrival, at its")
            body.append("# late arrival for -max and its early arrival for -min. These arrivals are")
            body.append("# those of the built tree, so the clocks are propagated.")
            body.append("set_propagated_clock [all_clocks]")
            continue
        found = OUTSIDE.match(line)
        if found:
            name, clock = found.groups()
            if clock not in arrivals:
                print(f"handoff_sdc: {args.arrivals} gives no mean arrival of {clock}")
                return 1
            if not 0 < arrivals[clock]["-min"] <= arrivals[clock]["-max"]:
                print(f"handoff_sdc: arrival of {clock} is {arrivals[clock]}, so the clock tree was not seen")
                return 1
            outside[name] = clock
            body.append(f"set {clock}_early {arrivals[clock]['-min']:.2f}")
            body.append(f"set {clock}_late {arrivals[clock]['-max']:.2f}")
            continue
        found = DELAY.match(line)
        if found:
            indent, command, name, side, rest = found.groups()
            if name not in outside:
                print(f"handoff_sdc: {line.strip()} uses ${name}, which no at_mean_arrival sets")
                return 1
            clock = outside[name]
            value, targets = first_word(rest.strip())
            sign = "+" if command == "set_input_delay" else "-"
            # a delay without -max or -min holds for both, so it becomes one line of each
            for edge in [side] if side else ["-max", "-min"]:
                arrival = f"{clock}_late" if edge == "-max" else f"{clock}_early"
                body.append(f"{indent}{command} -clock {clock} {edge} [expr {{{expression(value)} {sign} ${arrival}}}]{targets}")
            continue
        if any(re.search(rf"\${name}\b", line) for name in outside):
            print(f"handoff_sdc: cannot rewrite: {line.strip()}")
            return 1
        if "at_mean_arrival" in line or "mean_clock_arrival" in line or re.match(r"^\s*source\b", line):
            print(f"handoff_sdc: cannot rewrite: {line.strip()}")
            return 1
        body.append(line)
    if not outside:
        print(f"handoff_sdc: {args.sdc} measures no port budget from a clock arrival")
        return 1

    header = [f"# generated by scripts/handoff_sdc.py from {args.sdc} and the clock arrivals that run {args.run} measured on the routed layout at corner {args.corner}"]
    for clock in sorted(set(outside.values())):
        found = arrivals[clock]
        header.append(f"# {clock}: mean arrival {means[clock]:.2f} ps; register nearest the mean {found['pin']}, early {found['-min']:.2f} ps, late {found['-max']:.2f} ps")
    header.append("")
    Path(args.output).write_text("\n".join(header + body) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
