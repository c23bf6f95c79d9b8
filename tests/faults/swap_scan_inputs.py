# deliberate test bug: two scan flops swap their scan inputs, which breaks the chains
import re
import sys

import fault_files

path = sys.argv[1]
text = fault_files.read(path)

# instances with a scan input, in netlist order
instances = re.finditer(r"^ *\S+ +(\\\S+ |\S+) *\((.*?)\);\n", text, re.MULTILINE | re.DOTALL)
flops = []
for instance in instances:
    scan_input = re.search(r"\.SI\(([^()]*)\)", instance.group(2))
    if scan_input:
        offset = instance.start(2) + scan_input.start(1)
        flops.append((instance.group(1).strip(), offset, offset + len(scan_input.group(1))))
if len(flops) < 3:
    raise SystemExit(f"{path} has {len(flops)} scan flops")

first = flops[len(flops) // 3]
second = flops[2 * len(flops) // 3]
first_net = text[first[1]:first[2]]
second_net = text[second[1]:second[2]]
if first_net == second_net:
    raise SystemExit(f"{first[0]} and {second[0]} share the scan input {first_net}")
damaged = text[:first[1]] + second_net + text[first[2]:second[1]] + first_net + text[second[2]:]
fault_files.replace(path, damaged)
print(f"scan inputs swapped in {path}: {first[0]} now reads {second_net}, {second[0]} reads {first_net}")
