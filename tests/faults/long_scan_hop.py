#!/usr/bin/env python3
# deliberate test bug: one flop in the middle of chain 0 of the routed layout stands 40 um
# east or west of where it was, so both of its scan hops grow past 30 um; make
# chains-check-only must fail.
import json
import re
import sys

def_path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/6_eco.def"
chains_path = sys.argv[2] if len(sys.argv) > 2 else "build/flow/scan_chains.json"
with open(chains_path) as handle:
    cells = [cell for cell in json.load(handle)["chains"][0]["cells"] if not cell.get("lockup")]
name = cells[len(cells) // 2]["cell"]
with open(def_path) as handle:
    text = handle.read()
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
pattern = re.compile(r"(^    - " + re.escape(name) + r" \S+ \+ (?:SOURCE \w+ \+ )?PLACED \( )(-?\d+)( -?\d+ \) \w+ ;)", re.M)
match = pattern.search(text)
if not die or not match:
    sys.exit(f"long_scan_hop: no die area or no placed {name} in {def_path}")
x = int(match.group(2))
moved = x + 40000 if x + 40000 < int(die.group(3)) - 5000 else x - 40000
text = text[:match.start()] + match.group(1) + str(moved) + match.group(3) + text[match.end():]
with open(def_path, "w") as handle:
    handle.write(text)
print(f"long_scan_hop: {name} moved from x {x} to {moved} in {def_path}")
