# deliberate test bug: the hand-off constraints count the port budgets from the mean clock arrival, at -max and -min alike
import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
means = dict(re.findall(r"^# (\w+): mean arrival ([\d.]+) ps;", text, flags=re.MULTILINE))
if not means:
    sys.exit(f"{path}: no mean arrival on its first lines")
for clock, mean in means.items():
    text, count = re.subn(rf"^set {clock}_(early|late) [\d.]+$", rf"set {clock}_\1 {mean}", text, flags=re.MULTILINE)
    if count != 2:
        sys.exit(f"{path}: no early and late arrival of {clock}")
path.write_text(text)
