# deliberate test bug: one spare flop is left out of a copy of the spare map
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    lines = file.readlines()

flops = [index for index, line in enumerate(lines)
         if not line.startswith("#") and len(line.split()) > 2 and line.split()[2].startswith("SDF")]
if not flops:
    raise SystemExit(f"{source} lists no spare flop")
removed = lines.pop(flops[len(flops) // 2])
with open(target, "w") as file:
    file.writelines(lines)
print(f"spare flop {removed.split()[1]} left out of {target}")
