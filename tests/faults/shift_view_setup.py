#!/usr/bin/env python3
# deliberate test bug: the setup arcs of one north input in the slow timing view are 10 ps
# looser than the layout, as a view written before the ECO would be; make views-check-only must fail.
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/views/rrb_slow.lib"
port = sys.argv[2] if len(sys.argv) > 2 else "deq_group[0]"
with open(path) as handle:
    lines = handle.read().split("\n")
inside = False
setup = False
changed = 0
for index, line in enumerate(lines):
    if re.match(rf'\s*pin\s*\(\s*"?{re.escape(port)}"?\s*\)', line):
        inside = True
    elif inside and re.match(r"\s*pin\s*\(", line):
        break
    if inside and "timing_type" in line:
        setup = "setup" in line
    if inside and setup and re.match(r'\s*values\s*\(', line):
        lines[index] = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) - 10.0:.6f}", line)
        changed += 1
if not changed:
    sys.exit(f"shift_view_setup: no setup values of {port} in {path}")
with open(path, "w") as handle:
    handle.write("\n".join(lines))
print(f"shift_view_setup: {changed} setup tables of {port} in {path} are 10 ps looser")
