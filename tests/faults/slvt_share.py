# deliberate test bug: every second LVT logic cell becomes SLVT
import re
import sys

import fault_files

LEFT_OUT = ("FILLER", "TAPCELL", "DECAP")

path = sys.argv[1]
text = fault_files.read(path)
components = fault_files.section(text, "COMPONENTS")
lines = components.group(2).split("\n")
eligible = 0
swapped = 0
for index, line in enumerate(lines):
    match = re.match(r"^( +- \S+ )(\S+)_ASAP7_75t_L( .*)$", line)
    if not match or match.group(2).startswith(LEFT_OUT):
        continue
    eligible += 1
    if eligible % 2 == 0:
        lines[index] = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(3)}"
        swapped += 1
body = "\n".join(lines)
fault_files.replace(path, text[:components.start(2)] + body + text[components.end(2):])
print(f"{swapped} of {eligible} LVT logic cells changed to SLVT in {path}")
