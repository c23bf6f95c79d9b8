# deliberate test bug: the LEF loses the pin of scan_en
import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
changed, count = re.subn(r"^\s*PIN scan_en\s*$.*?^\s*END scan_en\s*$\n", "", text, count=1, flags=re.MULTILINE | re.DOTALL)
if count != 1:
    sys.exit(f"{path}: no pin scan_en")
path.write_text(changed)
