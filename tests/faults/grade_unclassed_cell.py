# deliberate test bug: a buffer named by no step of the flow in a copy of the grade's routed DEF
import re
import sys

import fault_files

source, target = sys.argv[1], sys.argv[2]
text = fault_files.read(source)
components = fault_files.section(text, "COMPONENTS")
lines = components.group(2).rstrip("\n").split("\n")

# beside the first repair buffer, so that the copy stays a placed layout
for line in lines:
    match = re.match(r"^( +- )rebuffer\d+ \S+( .*)$", line)
    if match:
        break
else:
    raise SystemExit(f"{source} has no repair buffer to place the cell beside")
planted = f"{match.group(1)}fix_buffer_0 BUFx2_ASAP7_75t_L{match.group(2)}"
count = int(components.group(1)) + 1
body = "\n".join(lines + [planted]) + "\n"
header = text[:components.start(1)] + str(count) + text[components.end(1):components.start(2)]
with open(target, "w") as file:
    file.write(header + body + text[components.end(2):])
print(f"cell fix_buffer_0 (BUFx2_ASAP7_75t_L) planted in {target}")
