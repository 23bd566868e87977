#!/usr/bin/env python3
# deliberate test bug: the drop analysis of the March C- peak reports two and a half times its
# worst VDD drop, as a grid with a missing strap row would; make ir-check must fail.
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/ir_mbist.log"
with open(path) as handle:
    lines = handle.read().split("\n")
net = None
changed = 0
for index, line in enumerate(lines):
    found = re.match(r"Net\s*:\s*(\S+)", line.strip())
    if found:
        net = found.group(1)
    found = re.match(r"(\s*Worstcase IR drop\s*:\s*)(\S+)(.*)$", line)
    if found and net == "VDD":
        lines[index] = f"{found.group(1)}{float(found.group(2)) * 2.5:.2e}{found.group(3)}"
        changed += 1
if changed != 1:
    sys.exit(f"raise_mbist_drop: {changed} VDD drop lines in {path}, expected one")
with open(path, "w") as handle:
    handle.write("\n".join(lines))
print(f"raise_mbist_drop: the VDD worst-case drop in {path} is two and a half times as large")
