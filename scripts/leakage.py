#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter

CELL_NAME = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
POWER_UNITS = {"W": 1e3, "mW": 1.0, "uW": 1e-3, "nW": 1e-6, "pW": 1e-9, "fW": 1e-12}


class InputError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as file:
            return file.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise InputError(f"cannot read {path}: {error}")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# structural netlist

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}:,.=;])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
KEYWORDS = DECLARATIONS | {"module", "endmodule", "assign", "reg", "parameter", "localparam", "defparam",
                           "always", "initial", "generate", "function", "task"}
IDENTIFIERS = {"name", "escaped"}


def verilog_statements(path):
    text = read_text(path)
    statement = []
    position = 0
    line = start = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise InputError(f"{path}:{line}: cannot parse {text[position:position + 40].splitlines()[0]!r}")
        kind = match.lastgroup
        token = match.group()
        if kind not in ("space", "comment"):
            if not statement:
                start = line
            if not statement and token == "endmodule":
                yield start, [("name", token)]
            else:
                statement.append((kind, token))
                if token == ";":
                    yield start, statement
                    statement = []
        line += token.count("\n")
        position = match.end()
    if statement:
        raise InputError(f"{path}:{start}: statement without its semicolon at the end of the file")


def balanced(tokens):
    depth = 0
    for _, token in tokens:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
            if depth < 0:
                return False
    return depth == 0


def expression_ok(tokens):
    allowed = IDENTIFIERS | {"number"}
    return bool(tokens) and balanced(tokens) and all(
        kind in allowed or token in "[]{}:," for kind, token in tokens)


def connections_ok(tokens):
    if not tokens:
        return True
    if tokens[0][1] != ".":
        return expression_ok(tokens)
    index = 0
    while index < len(tokens):
        if index + 3 >= len(tokens) or tokens[index][1] != "." or tokens[index + 1][0] not in IDENTIFIERS \
                or tokens[index + 2][1] != "(":
            return False
        depth = 0
        end = index + 2
        while end < len(tokens):
            depth += {"(": 1, ")": -1}.get(tokens[end][1], 0)
            if depth == 0:
                break
            end += 1
        inner = tokens[index + 3:end]
        if depth != 0 or (inner and not expression_ok(inner)):
            return False
        index = end + 1
        if index < len(tokens):
            if tokens[index][1] != ",":
                return False
            index += 1
    return True


def names_ok(tokens):
    return bool(tokens) and all(
        (kind in IDENTIFIERS) if position % 2 == 0 else token == ","
        for position, (kind, token) in enumerate(tokens)) and len(tokens) % 2 == 1


def header_ok(statement):
    ports = statement[2:-1]
    return len(statement) >= 3 and statement[1][0] in IDENTIFIERS and (
        not ports or (ports[0][1] == "(" and ports[-1][1] == ")" and names_ok(ports[1:-1])))


def declaration_ok(statement):
    body = statement[1:-1]
    if body and body[0][1] == "[":
        if len(body) < 5 or [token for _, token in body[:5]][::2] != ["[", ":", "]"] \
                or body[1][0] != "number" or body[3][0] != "number":
            return False
        body = body[5:]
    return names_ok(body)


def assign_ok(statement):
    body = statement[1:-1]
    words = [token for _, token in body]
    if words.count("=") != 1:
        return False
    split = words.index("=")
    return expression_ok(body[:split]) and expression_ok(body[split + 1:])


def instance_ok(statement):
    words = [token for _, token in statement]
    return len(statement) >= 5 and statement[0][0] in IDENTIFIERS and statement[1][0] in IDENTIFIERS \
        and words[0] not in KEYWORDS and words[2] == "(" and words[-2] == ")" \
        and connections_ok(statement[3:-2])


def netlist_modules(path):
    modules = {}
    module = None
    for line, statement in verilog_statements(path):
        head = statement[0][1]
        if module is None:
            if head == "module" and header_ok(statement):
                module = statement[1][1]
                if module in modules:
                    raise InputError(f"{path}:{line}: module {module} is defined twice")
                modules[module] = Counter()
                instances = set()
                continue
        elif head == "endmodule":
            module = None
            continue
        elif head in DECLARATIONS:
            if declaration_ok(statement):
                continue
        elif head == "assign":
            if assign_ok(statement):
                continue
        elif instance_ok(statement):
            name = statement[1][1]
            if name in instances:
                raise InputError(f"{path}:{line}: instance {name} appears twice in {module}")
            instances.add(name)
            modules[module][head] += 1
            continue
        words = " ".join(token for _, token in statement)
        raise InputError(f"{path}:{line}: cannot parse statement {words[:80]!r}")
    if module is not None:
        raise InputError(f"{path}: module {module} has no endmodule")
    if not modules:
        raise InputError(f"{path}: no module")
    return modules


def flatten(modules, path):
    used = {master for counts in modules.values() for master in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise InputError(f"{path}: expected one top module, found {', '.join(tops) or 'none'}")

    def expand(name, trail):
        if name in trail:
            raise InputError(f"{path}: module {name} instantiates itself")
        cells = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in expand(master, trail | {name}).items():
                    cells[leaf] += count * leaf_count
            else:
                cells[master] += count
        return cells

    return tops[0], expand(tops[0], set())


# liberty

# An attribute may end at the line's end without its semicolon, as some
# area lines of the kit's INVBUF libraries and the macros' tables do.
LIBERTY_ITEMS = r"""\s*(?:(?:"[^"]*"|[^\s(),"{};]+)(?:\s*,\s*(?:"[^"]*"|[^\s(),"{};]+))*)?\s*"""
LIBERTY_TOKEN = re.compile(r"""
    \s*(?:
      (?P<group>[A-Za-z_][\w.]*)\s*\((?P<group_args>""" + LIBERTY_ITEMS + r""")\)\s*\{
    | (?P<complex>[A-Za-z_][\w.]*)\s*\(""" + LIBERTY_ITEMS + r"""\)[ \t]*(?:;|(?=\r?\n))
    | (?P<key>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^";{}\n]*?)[ \t]*(?:;|(?=\r?\n))
    | (?P<close>\})\s*;?
    )""", re.VERBOSE)


class Library:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.unit = None
        self.scale = None
        self.conditions = (None, None)
        self.cells = {}


def number(text, path, where):
    try:
        return float(text.strip().strip('"'))
    except ValueError:
        raise InputError(f"{path}: {where} is no number ({text!r})")


def power_scale(unit, path):
    match = re.fullmatch(r'"?\s*(\d+(?:\.\d+)?)\s*([munpf]?W)\s*"?', unit or "")
    if not match:
        raise InputError(f"{path}: leakage_power_unit {unit!r} is missing or not understood")
    return float(match.group(1)) * POWER_UNITS[match.group(2)]


def read_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.DOTALL)
    text = re.sub(r"\\[ \t]*\r?\n", " \n", text)

    library = Library(path)
    attributes = {}
    stack = []
    cell = None
    group = None
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            rest = text[position:].lstrip()
            if rest:
                raise InputError(f"{path}:{line_of(text, len(text) - len(rest))}: cannot parse "
                                 f"{rest.splitlines()[0][:60]!r}")
            break
        position = match.end()
        if match.group("group"):
            kind = match.group("group")
            arguments = match.group("group_args").strip().strip('"')
            if not stack and (kind != "library" or library.name):
                raise InputError(f"{path}:{line_of(text, match.start())}: {kind} group outside the library")
            stack.append(kind)
            if stack == ["library"]:
                library.name = arguments
            elif stack == ["library", "cell"]:
                cell = {"attribute": None, "groups": []}
                if arguments in library.cells:
                    raise InputError(f"{path}: cell {arguments} is defined twice")
                library.cells[arguments] = cell
            elif stack == ["library", "cell", "leakage_power"]:
                group = {}
                cell["groups"].append(group)
        elif match.group("key"):
            key = match.group("key")
            value = match.group("value").strip()
            if stack == ["library"]:
                attributes[key] = value.strip('"')
            elif stack == ["library", "cell"] and key == "cell_leakage_power":
                cell["attribute"] = value
            elif stack == ["library", "cell", "leakage_power"]:
                group[key] = value.strip('"')
        elif match.group("close"):
            if not stack:
                raise InputError(f"{path}:{line_of(text, match.start())}: closing brace outside the library")
            stack.pop()
        elif not stack:
            raise InputError(f"{path}:{line_of(text, match.start())}: attribute outside the library")
    if stack or not library.name:
        raise InputError(f"{path}: library group missing or not closed")

    library.scale = power_scale(attributes.get("leakage_power_unit"), path)
    library.unit = attributes["leakage_power_unit"]
    library.conditions = (attributes.get("nom_temperature"), attributes.get("nom_voltage"))
    return library


# The kit's standard cells carry no cell_leakage_power, only leakage_power
# groups, so a cell without the attribute takes its group without a when
# condition, which is the default-state figure.
def cell_leakage(name, cell, library):
    where = f"cell {name}"
    if cell["attribute"] is not None:
        return number(cell["attribute"], library.path, where) * library.scale, "cell_leakage_power", None
    if not cell["groups"]:
        raise InputError(f"{library.path}: {where} has no leakage figure")
    values = {}
    for group in cell["groups"]:
        if "value" not in group:
            raise InputError(f"{library.path}: a leakage_power group of {where} has no value")
        state = "default" if "when" not in group else "state"
        pin = group.get("related_pg_pin", "")
        values.setdefault(state, {}).setdefault(pin, []).append(number(group["value"], library.path, where))
    mean = sum(sum(figures) / len(figures) for figures in values.get("state", {}).values()) * library.scale
    if "default" in values:
        default = sum(sum(figures) for figures in values["default"].values()) * library.scale
        source = "leakage_power without when summed over the pg pins"
        return default, source, mean if "state" in values else None
    return mean, "mean of the states' leakage_power", None


class Corner:
    def __init__(self, name, paths):
        self.name = name
        self.figures = {}
        self.libraries = [read_liberty(path) for path in paths]
        for library in self.libraries:
            for cell in library.cells:
                if cell in self.figures:
                    raise InputError(f"corner {name}: cell {cell} is in {self.figures[cell][1].path} "
                                     f"and in {library.path}")
                self.figures[cell] = (None, library)
        conditions = {library.conditions for library in self.libraries
                      if any(CELL_NAME.match(cell) for cell in library.cells)}
        if len(conditions) != 1:
            raise InputError(f"corner {name}: the standard-cell libraries are not of one condition "
                             f"({sorted(conditions, key=str)})")
        self.temperature, self.voltage = conditions.pop()

    def leakage(self, cell):
        figure, library = self.figures[cell]
        if figure is None:
            figure = cell_leakage(cell, library.cells[cell], library)
            self.figures[cell] = (figure, library)
        return figure


def measure(cells, corner):
    missing = sorted(cell for cell in cells if cell not in corner.figures)
    if missing:
        raise InputError(f"corner {corner.name}: cells of the netlist in no library: "
                         + ", ".join(f"{cell} ({cells[cell]})" for cell in missing))

    result = {"groups": Counter(), "counts": Counter(), "macros": 0.0, "as_rvt": 0.0,
              "orphans": Counter(), "sources": Counter(), "units": {"standard cells": set(), "macros": set()},
              "deviation": 0.0, "macro_conditions": set()}
    for cell, count in cells.items():
        value, source, mean = corner.leakage(cell)
        library = corner.figures[cell][1]
        result["sources"][source] += 1
        if mean is not None and value > 0:
            result["deviation"] = max(result["deviation"], abs(mean - value) / value)
        match = CELL_NAME.match(cell)
        if not match:
            result["macros"] += count * value
            result["counts"]["macros"] += count
            result["macro_conditions"].add(library.conditions)
            result["units"]["macros"].add(library.unit)
            continue
        result["units"]["standard cells"].add(library.unit)
        flavour = FLAVOURS[match.group("flavour")]
        result["groups"][flavour] += count * value
        result["counts"][flavour] += count
        twin = match.group("base") + "_ASAP7_75t_R"
        if flavour in ("LVT", "SLVT") and twin in corner.figures:
            result["as_rvt"] += count * corner.leakage(twin)[0]
        else:
            result["as_rvt"] += count * value
            if flavour in ("LVT", "SLVT"):
                result["orphans"][cell] += count
    result["logic"] = sum(result["groups"].values())
    result["total"] = result["logic"] + result["macros"]
    return result


def print_table(netlist, top, corners, results):
    heads = [f"{corner.name} {float(corner.temperature):g} C {float(corner.voltage):g} V" for corner in corners]
    width = max(16, *(len(head) + 2 for head in heads))
    counts = results[0]["counts"]
    flavours = [name for name in FLAVOURS.values() if name in counts or name in ("LVT", "SLVT", "RVT")]

    def row(label, count, values, form="{:.4f}"):
        cells = "".join(f"{form.format(value):>{width}}" for value in values)
        print(f"{label:<22}{count:>8}{cells}")

    print(f"leakage of {netlist} (module {top}), mW")
    print(f"{'':<22}{'cells':>8}" + "".join(f"{head:>{width}}" for head in heads))
    for flavour in flavours:
        row(f"logic {flavour}", counts[flavour], [result["groups"][flavour] for result in results])
    row("logic", sum(counts[flavour] for flavour in flavours), [result["logic"] for result in results])
    row("macros", counts["macros"], [result["macros"] for result in results])
    row("total", sum(counts.values()), [result["total"] for result in results])
    row("logic, all RVT", "", [result["as_rvt"] for result in results])
    row("saving", "", [result["logic"] - result["as_rvt"] for result in results])
    row("saving of leakage", "", [100.0 * (result["logic"] - result["as_rvt"]) / result["total"]
                                  for result in results], "{:.1f}%")

    print()
    for corner, result in zip(corners, results):
        sources = "; ".join(f"{source}, for {count}" for source, count in sorted(result["sources"].items()))
        print(f"{corner.name}: figures by master: {sources}")
        units = " and ".join(f"{', '.join(sorted(found))} for the {group}"
                             for group, found in result["units"].items() if found)
        print(f"{corner.name}: leakage_power_unit {units}")
        print(f"{corner.name}: the default leakage_power differs from the mean of the states "
              f"by at most {100.0 * result['deviation']:.2f}%")
        if result["macro_conditions"]:
            macro = ", ".join(f"{float(temperature):g} C {float(voltage):g} V"
                              for temperature, voltage in sorted(result["macro_conditions"]))
            print(f"{corner.name}: macro libraries are of {macro}")
        orphans = result["orphans"]
        if orphans:
            print(f"{corner.name}: {len(orphans)} LVT or SLVT masters ({sum(orphans.values())} cells) have no "
                  "RVT twin and keep their own figure: " + ", ".join(sorted(orphans)))
        else:
            print(f"{corner.name}: every LVT and SLVT master has an RVT twin")


def main():
    parser = argparse.ArgumentParser(description="Leakage of a netlist's logic by threshold and of its macros "
                                     "at each corner, beside the figure of the logic with RVT cells only.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIBERTY"),
                        help="a corner's name and its Liberty files, standard cells of every threshold and macros")
    arguments = parser.parse_args()

    try:
        for corner in arguments.corner:
            if len(corner) < 2:
                raise InputError(f"corner {corner[0]} has no Liberty files")
        modules = netlist_modules(arguments.netlist)
        top, cells = flatten(modules, arguments.netlist)
        if not cells:
            raise InputError(f"{arguments.netlist}: module {top} has no cells")
        corners = [Corner(corner[0], corner[1:]) for corner in arguments.corner]
        results = [measure(cells, corner) for corner in corners]
    except InputError as error:
        print(f"leakage FAIL: {error}", file=sys.stderr)
        return 1

    print_table(arguments.netlist, top, corners, results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
