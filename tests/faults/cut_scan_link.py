# deliberate test bug: the scan input of one flop is tied low, which cuts its chain
import re
import sys

import fault_files

path = sys.argv[1]
text = fault_files.read(path)

links = list(re.finditer(r"\.SI\(([^()]*)\)", text))
if len(links) < 2:
    raise SystemExit(f"{path} has {len(links)} scan inputs")
link = links[len(links) // 2]
fault_files.replace(path, text[:link.start(1)] + "1'b0" + text[link.end(1):])
print(f"scan input {link.group(1)} tied low at offset {link.start()} of {path}")
