# deliberate test bug support: read a layout file and write its damaged copy over it
import os
import re


def read(path):
    with open(path) as file:
        return file.read()


# a new file renamed over the old one, so that a linked copy is never written
def replace(path, text):
    with open(path + ".fault", "w") as file:
        file.write(text)
    os.replace(path + ".fault", path)


def units(text):
    return int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))


def die_area(text):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.MULTILINE)
    return tuple(map(int, match.groups()))


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise SystemExit(f"no {name} section")
    return match
