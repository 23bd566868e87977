#!/bin/sh
# deliberate test bug: every RVT cell of the routed netlist is swapped for its SLVT version, as
# an ECO without a threshold limit could do; make targets-check must fail on the SLVT share.
set -e
netlist=${1:-build/flow/6_eco.v}
sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)R /\1SL /' "$netlist" > "$netlist.slvt"
mv "$netlist.slvt" "$netlist"
