# deliberate test bug: one dispatch pin is placed on the south edge
import re
import sys

import fault_files

path = sys.argv[1]
text = fault_files.read(path)
die = fault_files.die_area(text)

pins = fault_files.section(text, "PINS")
pattern = re.compile(r"^ +- (disp_\S+) .*?\+ LAYER \S+ \( -?\d+ (-?\d+) \) \( -?\d+ -?\d+ \)\s+"
                     r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;", re.MULTILINE | re.DOTALL)
pin = pattern.search(text, pins.start(2), pins.end(2))
if not pin:
    raise SystemExit(f"{path} has no dispatch pin placed with orientation N")

# the pin keeps its shape and x, with its lower edge on the die's
y = die[1] - int(pin.group(2))
placed = pin.group(0)
moved = placed[:pin.start(4) - pin.start()] + str(y) + placed[pin.end(4) - pin.start():]
fault_files.replace(path, text[:pin.start()] + moved + text[pin.end():])
print(f"{pin.group(1)} moved from y {pin.group(4)} on the north edge to y {y} on the south edge in {path}")
