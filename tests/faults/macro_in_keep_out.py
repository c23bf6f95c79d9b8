# deliberate test bug: one memory macro is placed over the monitor keep-out
import math
import re
import sys

import fault_files

KEEP_OUT_UM = 24

path = sys.argv[1]
text = fault_files.read(path)
size = KEEP_OUT_UM * fault_files.units(text)

blockages = fault_files.section(text, "BLOCKAGES").group(2)
keep_out = None
for box in re.findall(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages):
    x0, y0, x1, y1 = map(int, box)
    if (x1 - x0, y1 - y0) == (size, size):
        keep_out = (x0, y0, x1, y1)
if keep_out is None:
    raise SystemExit(f"{path} has no {KEEP_OUT_UM} um placement blockage")

# the macro nearest the keep-out moves onto its lower left corner
pattern = re.compile(r"^( +- (\S+) fakeram\S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \S+ ;)$", re.MULTILINE)
macros = list(pattern.finditer(text))
if not macros:
    raise SystemExit(f"{path} has no placed memory macro")
nearest = min(macros, key=lambda m: math.hypot(int(m.group(3)) - keep_out[0], int(m.group(4)) - keep_out[1]))
line = nearest.group(1) + f"{keep_out[0]} {keep_out[1]}" + nearest.group(5)
fault_files.replace(path, text[:nearest.start()] + line + text[nearest.end():])
print(f"{nearest.group(2)} moved from ({nearest.group(3)}, {nearest.group(4)}) onto the keep-out at "
      f"({keep_out[0]}, {keep_out[1]}) in {path}")
