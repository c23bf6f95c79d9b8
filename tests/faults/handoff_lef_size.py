# deliberate test bug: the LEF's SIZE is one row (1.08 um) shorter than the die
import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
changed, count = re.subn(r"^(\s*SIZE\s+[\d.]+\s+BY\s+)([\d.]+)(\s*;)", lambda found: f"{found.group(1)}{float(found.group(2)) - 1.08:.3f}{found.group(3)}",
                         text, count=1, flags=re.MULTILINE)
if count != 1:
    sys.exit(f"{path}: no SIZE line")
path.write_text(changed)
