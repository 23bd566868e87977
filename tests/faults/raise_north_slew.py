#!/usr/bin/env python3
# deliberate test bug: the ECO stage's summary reports a north input buffer slew 5 ps over its
# bound, as a buffer left at its old size would give; make flow-check-only must fail.
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/eco1/6_eco1.summary"
with open(path) as handle:
    lines = handle.read().splitlines()
figures = dict(line.split() for line in lines if line.strip())
if "north_input_slew_ps" not in figures or "north_input_slew_limit_ps" not in figures:
    sys.exit(f"raise_north_slew: {path} has no north input slew")
raised = float(figures["north_input_slew_limit_ps"]) + 5.0
lines = [f"north_input_slew_ps {raised:.1f}" if line.startswith("north_input_slew_ps ") else line for line in lines]
with open(path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"raise_north_slew: {path} reports {raised:.1f} ps")
