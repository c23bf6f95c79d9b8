# deliberate test bug: one VDD strap of the LEF moves by one M9 pitch
import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
pin = re.search(r"^  PIN VDD\n.*?^  END VDD\n", text, flags=re.MULTILINE | re.DOTALL)
if not pin:
    sys.exit(f"{path}: no pin VDD")
block = pin.group(0)
moved, count = re.subn(r"RECT  ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;",
                       lambda m: f"RECT  {float(m.group(1)) - 10.8:g} {m.group(2)} {float(m.group(3)) - 10.8:g} {m.group(4)} ;",
                       block, count=1)
if count != 1:
    sys.exit(f"{path}: pin VDD has no rectangle")
path.write_text(text.replace(block, moved))
