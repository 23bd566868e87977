#!/bin/sh
# deliberate test bug: the flop that drives ring_out_valid in the routed netlist holds its own
# state instead of taking its reset, so the output is unknown after reset; make fourstate-sim
# must fail on the netlist itself.
set -e
netlist=${1:-build/flow/6_eco.v}
python3 scripts/reset_xcheck.py cut "$netlist" "$netlist.cut" --port ring_out_valid
mv "$netlist.cut" "$netlist"
