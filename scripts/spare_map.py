#!/usr/bin/env python3
import argparse
import os
import re
import sys

SPARE_NAME = re.compile(r"^spare_(c\d{2})_\w+$")
MAP_COLUMNS = "cluster instance master x_um y_um orient pins access"
POWER_USES = {"POWER", "GROUND"}


class SpareError(Exception):
    pass


def is_spare_flop(master):
    return master.startswith("SDF")


def read_components(path):
    if not os.path.isfile(path):
        raise SpareError(f"no DEF file {path}")
    units = None
    components = []
    statement = ""
    inside = False
    with open(path) as file:
        for line in file:
            if not inside:
                match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                elif re.match(r"^\s*COMPONENTS\s+\d+\s*;", line):
                    inside = True
                continue
            if re.match(r"^\s*END\s+COMPONENTS", line):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 4 or fields[0] != "-":
                raise SpareError(f"{path}: unparsed component {' '.join(fields)}")
            name, master = fields[1], fields[2]
            status, x, y, orient = "UNPLACED", None, None, None
            for index, field in enumerate(fields):
                if field in ("PLACED", "FIXED", "COVER") and fields[index + 1] == "(":
                    status = field
                    x, y = int(fields[index + 2]), int(fields[index + 3])
                    orient = fields[index + 5]
            components.append((name, master, status, x, y, orient))
        else:
            raise SpareError(f"{path} has no complete COMPONENTS section")
    if units is None:
        raise SpareError(f"{path} gives no UNITS DISTANCE MICRONS")
    return units, components


def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise SpareError(f"no LEF file {path}")
        macro = None
        pin = None
        with open(path) as file:
            for line in file:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    macro = {"class": "", "size": None, "pins": {}}
                    masters[fields[1]] = macro
                elif macro is None:
                    continue
                elif fields[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(fields[1:]).rstrip(" ;")
                elif fields[0] == "SIZE" and len(fields) >= 4:
                    macro["size"] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN" and len(fields) > 1:
                    pin = fields[1]
                    macro["pins"][pin] = "SIGNAL"
                elif fields[0] == "USE" and pin is not None:
                    macro["pins"][pin] = fields[1].rstrip(";")
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
                elif fields[0] == "END" and len(fields) > 1 and fields[1] in masters and masters[fields[1]] is macro:
                    macro = None
    return masters


def signal_pins(macro):
    return {pin for pin, use in macro["pins"].items() if use not in POWER_USES}


def read_report(path):
    if not os.path.isfile(path):
        raise SpareError(f"no pin access report {path}")
    pins = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) == 3 and fields[2] == "none":
                access = None
            elif len(fields) == 5 and all(re.match(r"^-?\d+(\.\d+)?$", value) for value in fields[3:]):
                access = (fields[2], float(fields[3]), float(fields[4]))
            else:
                raise SpareError(f"{path}:{number}: unparsed line: {line.strip()}")
            instance, pin = fields[0], fields[1]
            if pin in pins.setdefault(instance, {}):
                raise SpareError(f"{path}:{number}: {instance} {pin} is reported twice")
            pins[instance][pin] = access
    return pins


def read_map(path):
    if not os.path.isfile(path):
        raise SpareError(f"no spare map {path}")
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            match = SPARE_NAME.match(fields[1]) if len(fields) == 8 else None
            try:
                x, y, pins, access = float(fields[3]), float(fields[4]), int(fields[6]), int(fields[7])
            except (IndexError, ValueError):
                match = None
            if not match or match.group(1) != fields[0]:
                raise SpareError(f"{path}:{number}: unparsed line: {line.strip()}")
            rows.append({"cluster": fields[0], "instance": fields[1], "master": fields[2], "x": x, "y": y,
                         "orient": fields[5], "pins": pins, "access": access})
    if not rows:
        raise SpareError(f"{path} lists no spare cells")
    names = [row["instance"] for row in rows]
    if len(set(names)) != len(names):
        raise SpareError(f"{path} lists an instance twice")
    return rows


def map_flops(rows):
    return {row["instance"]: row["master"] for row in rows if is_spare_flop(row["master"])}


def build(arguments):
    units, components = read_components(arguments.defin)
    spares = [c for c in components if c[0].startswith("spare_")]
    if not spares:
        raise SpareError(f"{arguments.defin} has no spare_* instances")
    report = read_report(arguments.report)
    masters = read_lef(arguments.lef) if arguments.lef else None

    problems = []
    rows = []
    for name, master, status, x, y, orient in spares:
        match = SPARE_NAME.match(name)
        if not match:
            problems.append(f"{name}: not named spare_cNN_KIND")
            continue
        if status not in ("PLACED", "FIXED"):
            problems.append(f"{name}: {status.lower()}")
            continue
        pins = report.get(name)
        if not pins:
            problems.append(f"{name}: no lines in the pin access report")
            continue
        blocked = sorted(pin for pin, access in pins.items() if access is None)
        if blocked:
            problems.append(f"{name}: no access point on {', '.join(blocked)}")
        if masters is not None:
            if master not in masters:
                problems.append(f"{name}: master {master} is in no LEF given")
            else:
                expected = signal_pins(masters[master])
                if set(pins) != expected:
                    missing = sorted(expected - set(pins))
                    unknown = sorted(set(pins) - expected)
                    problems.append(f"{name} ({master}): report pins differ from the cell's"
                                    + (f", missing {', '.join(missing)}" if missing else "")
                                    + (f", unknown {', '.join(unknown)}" if unknown else ""))
        reached = sum(1 for access in pins.values() if access is not None)
        rows.append((match.group(1), name, master, x / units, y / units, orient, len(pins), reached))

    placed = {c[0] for c in spares}
    for name in sorted(set(report) - placed):
        problems.append(f"{name}: in the pin access report but not a spare of the DEF")
    if problems:
        raise SpareError(f"{len(problems)} problem{'s' if len(problems) > 1 else ''}\n"
                         + "\n".join(f"  {line}" for line in problems))

    rows.sort(key=lambda row: (row[0], row[1]))
    with open(arguments.output, "w") as file:
        file.write(f"# generated by scripts/spare_map.py from {arguments.defin} and {arguments.report}\n")
        file.write(f"# {MAP_COLUMNS}\n")
        for row in rows:
            file.write("{} {} {} {:.3f} {:.3f} {} {} {}\n".format(*row))
    clusters = len({row[0] for row in rows})
    flops = sum(1 for row in rows if is_spare_flop(row[2]))
    pins = sum(row[6] for row in rows)
    print(f"spare map: {len(rows)} cells in {clusters} clusters, {flops} of them flops, "
          f"{pins} pins reported, each with an access point, written to {arguments.output}")
    if masters is None:
        print("spare map: pins not compared with the cells' own (no --lef given)")


def main():
    parser = argparse.ArgumentParser(description="Writes the spare map of a layout from its DEF and the pin access report.")
    parser.add_argument("--def", dest="defin", required=True)
    parser.add_argument("--report", required=True, help="pin access report, one line a spare pin")
    parser.add_argument("--lef", action="append", default=[], help="LEF files whose signal pins every spare must report")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        build(arguments)
    except SpareError as error:
        print(f"spare map FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
