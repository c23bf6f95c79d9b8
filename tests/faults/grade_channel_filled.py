# deliberate test bug: the free sites of one bank channel taken by buffers in a copy of the clock tree's DEF
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import fault_files
import grade_utilisation

FILL = {5: "BUFx2_ASAP7_75t_L", 4: "HB1xp67_ASAP7_75t_L", 3: "INVx1_ASAP7_75t_L"}


# cells of three to five sites fill any run of three sites or more exactly
def widths(length):
    while length >= 3:
        width = length if length <= 5 else 3 if length in (6, 7) else 5
        yield width
        length -= width


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--bank", default="u_bank3")
parser.add_argument("--platform-dir", required=True)
parser.add_argument("--lef", action="append", default=[])
arguments = parser.parse_args()

masters, sites = grade_utilisation.load_lefs(arguments.platform_dir, arguments.lef)
layout = grade_utilisation.read_def(arguments.source)
banks = grade_utilisation.channels(layout, masters)
if arguments.bank not in banks:
    raise SystemExit(f"{arguments.source} has no bank {arguments.bank}")
_, runs = grade_utilisation.free_runs(layout, masters, sites, banks[arguments.bank]["box"])

planted = []
for x, y, orient, length, step in runs:
    for width in widths(length):
        planted.append(f"    - fill_fault_{len(planted)} {FILL[width]} + PLACED ( {x} {y} ) {orient} ;")
        x += width * step

text = fault_files.read(arguments.source)
components = fault_files.section(text, "COMPONENTS")
count = int(components.group(1)) + len(planted)
body = components.group(2) + "\n".join(planted) + "\n"
header = text[:components.start(1)] + str(count) + text[components.end(1):components.start(2)]
with open(arguments.target, "w") as file:
    file.write(header + body + text[components.end(2):])
print(f"{len(planted)} cells planted in the channel of {arguments.bank} in {arguments.target}")
