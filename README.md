# Landing-RRB

Landing-RRB is the egress rate rebalancer of a two-port 400GbE NIC. It debits
every dequeued packet from minimum and maximum token buckets at three levels of
a fixed tree (1,024 tenants, 128 groups, 16 class nodes), reports eligibility
changes to the scheduler, and every 8,192 cycles moves unused guarantee to
backlogged siblings by water-filling. It is one flat ASAP7 block, `rrb`, at
1.2 GHz with 28 SRAM macros, full scan, March C- memory BIST and an IEEE 1149.1
TAP. The design is **not signed off**: the misses are listed below and in
`signoff/pending`.

![Routed layout](doc/layout.png)

The picture is the routed layout of run r4 (run record "Reference layout at two lanes"), made by `make doc/layout.png`.

## Targets and results

Figures come from run r4 (commit 1c7ba8a, run record "Reference layout at two lanes") at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, 10% on the macros and 25 ps setup
uncertainty, timed by the layout tool after routing; the bench figures come
from the `workload` run on the RTL. The sign-off command has not yet been run
whole on this layout, so no row below is signed off.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock | 1.2 GHz (833 ps) | routed setup WNS -24.1 ps, TNS -1.24 ns | missed, listed |
| Placed timing before RTL freeze | within 5% of the period (-42 ps) | -223 ps at placement with ideal clocks, -39.3 ps after the clock tree and repair | met only after the clock tree |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | routed hold WNS +5.1 ps | met in the flow |
| Sustained dequeues | at least 992 per 1,000 cycles | 992 | met (RTL) |
| Dequeue to eligibility, uncontended | at most 8 cycles | 8 | met (RTL) |
| Full rebalance | 8,192 / LANES cycles | 3,843 at two lanes | met (RTL) |
| Insertion delay, every mode | at most 380 ps | 271 to 331 ps at SS, 185 to 237 ps at FF (func) | met for func; other modes not measured |
| Clock skew, every mode | at most 60 ps | 44 to 47 ps at SS, 36 to 42 ps at FF (func) | met for func; other modes not measured |
| Hold buffers | under 7% of cell area | 0.54% | met |
| SLVT share | at most 28% of instances | 4.0% at synthesis | met at synthesis |
| Scan chains | 32, within 1%, hops at most 30 um | 32 chains of 1,161 to 1,162, longest hop 27.3 um, 2 lockup latches | met |
| Static IR drop | at most 3% at 1.25 times peak (2.4% at peak) | about 2.3% on VSS at an estimated 0.30 W peak, scaled from the placed layout (estimate, Floorplan and power, Static drop) | not judged by sign-off |
| Size | about 85,000 placed instances | 178,041 synthesized, about 200,000 placed at two lanes | missed |
| Outline | 1.5:1 at 62% starting utilization | 1.5:1 at 62.0% | met |
| Scan shift on the final netlist | every chain | 32 chains, 37,202 bits, all flops read back (`make scan-sim`) | passes on r4 |
| March C- on the final netlist | done and 28 pass flags through the TAP | done within 2,640 cycles, 28 pass; a stuck bit fails only its own macro (`make mbist-sim`) | passes on r4 |

## Status

The RTL, the testbench, the reference model and the Murphi models are
complete. Eight of the eleven bench runs pass; `rewrite`, `burst` and
`converge` fail and are listed in `signoff/pending` with the sentence of the
specification that the RTL breaks. The design is more than twice the planned
size: three rounds of area work on every unit brought the first synthesis of
228,000 cells down to 179,000, and the lane count, which the plan expected to
set the size, changes it by only 2,800 cells a lane, because the lanes' state is
per tenant. LANES is therefore two, the value nearest the planned size. The
scan shift and March C- simulations pass on the routed netlist of run r4. The
whole sign-off run and the four-state reset simulation have not been run yet,
the design being near the machine's limit for a whole run. RTL freeze has not
been declared.

## Build and test

The project needs the installed tools listed in `tools/README.rst`, the ASAP7
platform of the installed flow scripts (`$FLOW_HOME/platforms/asap7`), and the
sign-off command `signoff`, which judges the design and is the only sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the reference model tests, the bench on the RTL through `signoff` (lock, design, bench), synthesis, the layout flow through detailed routing, the route check against `signoff/pending`, `signoff --early` on the placed layout, equivalence of the routed netlist with the RTL, and the floorplan and scan check |
| `make synth` | synthesis at `LANES=2` |
| `make route`, `make gds` | the layout flow; each stage is redone only when the content of its inputs changes |
| `make model` | the two Murphi models of the update rules (needs the Debian package rumur; not in CI) |
| `make signoff` | everything from a clean checkout to GDS, then the whole `signoff` run and the project's own checks (equivalence, route check, floorplan and scan check, scan shift and March C- simulations) |
| `python3 -m pytest model` | the reference model's tests |

`build/` may be a link to a folder elsewhere; CI starts with it empty.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench and its list of failing runs |
| `model/` | the Python reference model, its vector generator and the Murphi models |
| `constraints/` | one SDC per mode |
| `flow/` | layout stages and their settings |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool |
| `scripts/` | the project's own checks of the layout |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, floorplan, integration notes, design review, model check |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | inputs that the project writes itself |
