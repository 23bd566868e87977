#!/bin/sh
# deliberate test bug: the output buffer of ring_out_valid in the routed netlist becomes an
# inverter, as a wrong cell swap in the layout would; make equiv must fail.
set -e
netlist=${1:-build/flow/6_eco.v}
driver=$(awk '/^ *BUFx[0-9]+[a-z0-9_]*_ASAP7_75t_[RLS]+ / { cell = $1; name = $2 } /\.Y\(ring_out_valid\)/ && cell { print name; exit } /;$/ { cell = "" }' "$netlist")
test -n "$driver" || { echo "invert_output_buffer: no buffer drives ring_out_valid in $netlist"; exit 1; }
awk -v name="$driver" '!done && $2 == name && /^ *BUFx[0-9]+[a-z0-9_]*_ASAP7_75t_/ { sub(/BUFx[0-9]+[a-z0-9_]*_ASAP7_75t_/, "INVx2_ASAP7_75t_"); done = 1 } { print }' "$netlist" > "$netlist.inverted"
mv "$netlist.inverted" "$netlist"
echo "invert_output_buffer: $driver, the buffer of ring_out_valid, is an inverter in $netlist"
