#!/usr/bin/env python3
# deliberate test bug: the chain definition gives chains 20 and 21 each other's flops, as a
# stitch report written with two chains exchanged would; make scan-sim must fail.
import json
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/scan_chains.json"
with open(path) as handle:
    definition = json.load(handle)
first, second = definition["chains"][20], definition["chains"][21]
for key in ("cells", "length"):
    first[key], second[key] = second[key], first[key]
with open(path, "w") as handle:
    json.dump(definition, handle, indent=1)
print(f"swap_scan_chains: {first['name']} and {second['name']} exchanged their flops in {path}")
