#!/usr/bin/env python3
# deliberate test bug: the placed layout has the high bucket macro of bank 1 four rows below
# the north edge of the core, as a floorplan that misses its row grid would; make
# floorplan-check must fail.
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/3_place.def"
with open(path) as handle:
    text = handle.read()
pattern = re.compile(r"(- g_bank\\\[1\\\]\.u_bucket_hi\.u_macro fakeregfile_128x64 \+ FIXED \( -?\d+ )(-?\d+)( \) \w+ ;)")
match = pattern.search(text)
if not match:
    sys.exit(f"lower_bank_macro: no placed bucket macro of bank 1 in {path}")
lowered = int(match.group(2)) - 1080
text = text[:match.start()] + match.group(1) + str(lowered) + match.group(3) + text[match.end():]
with open(path, "w") as handle:
    handle.write(text)
print(f"lower_bank_macro: g_bank[1].u_bucket_hi moved from y {match.group(2)} to {lowered} in {path}")
