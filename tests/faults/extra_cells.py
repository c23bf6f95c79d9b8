# deliberate test bug: a quarter more logic cells than the outline was sized for
import re
import sys

import fault_files

LEFT_OUT = ("FILLER", "TAPCELL", "DECAP")

path = sys.argv[1]
text = fault_files.read(path)
components = fault_files.section(text, "COMPONENTS")
lines = components.group(2).rstrip("\n").split("\n")
copies = []
logic = 0
for line in lines:
    match = re.match(r"^( +- )(\S+)( (\S+) .*)$", line)
    if not match or match.group(4).startswith(LEFT_OUT) or "fakeram" in match.group(4):
        continue
    logic += 1
    if logic % 4 == 0:
        copies.append(f"{match.group(1)}{match.group(2)}_extra{match.group(3)}")
count = int(components.group(1)) + len(copies)
body = "\n".join(lines + copies) + "\n"
header = text[:components.start(1)] + str(count) + text[components.end(1):components.start(2)]
fault_files.replace(path, header + body + text[components.end(2):])
print(f"{len(copies)} copies of {logic} logic cells added in {path}")
