#!/usr/bin/env python3
import argparse
import sys


def net_wiring(path):
    nets = {}
    name = None
    lines = []
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and line.startswith("    - "):
                if name:
                    nets[name] = "".join(lines)
                name = line.split()[1].replace("\\", "")
                lines = [line]
            elif inside:
                lines.append(line)
    if name:
        nets[name] = "".join(lines)
    if not nets:
        raise ValueError(f"{path} has no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Lists the nets whose wiring differs between two DEFs of a layout.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--changes", required=True, help="the ECO's report, with the nets that it touched")
    arguments = parser.parse_args()

    try:
        before = net_wiring(arguments.before)
        after = net_wiring(arguments.after)
    except (OSError, ValueError) as error:
        print(f"rerouted nets FAIL: {error}")
        return 1
    with open(arguments.changes) as file:
        text = file.read()
    if "nets routed again:" not in text:
        print(f"rerouted nets FAIL: {arguments.changes} lists no nets routed again")
        return 1
    section = text.split("nets routed again:", 1)[1].split("\n\n", 1)[0].splitlines()[1:]
    touched = {line.strip().replace("\\", "") for line in section if line.strip()}

    changed = sorted(name for name in after if before.get(name) != after[name])
    gone = sorted(name for name in before if name not in after)
    others = [name for name in changed if name not in touched]
    print(f"nets with changed wiring: {len(changed)}, of which the ECO touched {len(changed) - len(others)}")
    for name in others:
        print(f"moved by the router, not touched by the ECO: {name}")
    for name in gone:
        print(f"gone: {name}")
    return 1 if gone else 0


if __name__ == "__main__":
    sys.exit(main())
