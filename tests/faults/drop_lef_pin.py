#!/usr/bin/env python3
# deliberate test bug: the hand-off abstract loses the pin of deq_ready, as a LEF written from a
# stale database could; make handoff-check must fail.
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/handoff/rrb.lef"
with open(path) as handle:
    text = handle.read()
block = re.compile(r"^\s*PIN deq_ready\s*$.*?^\s*END deq_ready\s*$\n", re.M | re.S)
text, count = block.subn("", text)
if count != 1:
    sys.exit(f"drop_lef_pin: {count} pins deq_ready in {path}, expected one")
with open(path, "w") as handle:
    handle.write(text)
print(f"drop_lef_pin: deq_ready removed from {path}")
