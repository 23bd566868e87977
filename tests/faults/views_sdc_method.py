#!/usr/bin/env python3
# deliberate test bug: a view's test-mode value comes from a method call on the timer, as the
# helper-based constraints of release 1.0 did; make views-sdc-check-only must fail.
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/views/func.sdc"
with open(path) as handle:
    text = handle.read()
changed, count = re.subn(r"^set_case_analysis (\d) ", r"set_case_analysis [expr {\1}] ", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"views_sdc_method: no set_case_analysis line in {path}")
with open(path, "w") as handle:
    handle.write(changed)
print(f"views_sdc_method: the first case analysis of {path} takes its value from expr")
