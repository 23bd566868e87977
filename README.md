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

The picture is the routed layout after the ECO stage of runs r8 to r10, which share one layout (run records "Whole sign-off run after the constraint and port fixes" and "Whole sign-off run with the narrowed shift constraints"), made by `make doc/layout.png`.

## Targets and results

Layout figures come from run r10 (commit 6abfed6), whose netlist and routed
DEF are bit for bit those of runs r8 and r9, at the slow corner (SS, 0.63 V,
100 C) with 5% derates, 10% on the macros and 25 ps setup uncertainty. The core clock row is the layout
tool's own timing after the ECO stage, the sign-off rows are those of `signoff`,
the clock figures come from `make targets-check` with derates off, and the bench
figures come from the RTL. The design is flat, so its sign-off timing is the
flat timing of the block. No row below is signed off while the whole run has
misses.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock | 1.2 GHz (833 ps) | setup WNS -16.6 ps, TNS -1.05 ns after the ECO (-36.0 ps routed) | missed, listed |
| Sign-off slack, four modes | no negative slack | 93 of 96 items in run r10; setup at SS in func, capture and mbist, -9.4 ps on 37 endpoints, 22 of them in the class nodes' cone | missed, listed |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | no sign-off hold miss in any mode; +12.0 ps in the flow | met |
| Sustained dequeues | at least 992 per 1,000 cycles | 992 | met (RTL) |
| Dequeue to eligibility, uncontended | at most 8 cycles | 8 | met (RTL) |
| Full rebalance | 8,192 / LANES cycles | 3,843 at two lanes | met (RTL) |
| Insertion delay, every mode | at most 380 ps | 288.4 to 357.4 ps at SS, 193.3 to 242.6 ps at FF, in all four modes | met |
| Clock skew, every mode | at most 60 ps | 57.0 ps at SS, 40.0 ps at FF, in all four modes | met |
| Hold buffers | under 7% of cell area | 0.85% | met |
| SLVT share | at most 28% of instances | 10.1% of 208,061 logic instances | met |
| Scan chains | 32, within 1%, hops at most 30 um | 32 chains of 1,198 to 1,199, longest hop 25.4 um | met |
| Static IR drop, workload | at most 3% at 1.25 times peak | sign-off ir check passed at the locked 2.4% | met |
| Static IR drop, MBIST on all 28 macros | at most 3% at 1.25 times peak | 1.70% on VDD and 1.93% on VSS at 1.25 times 0.170 W (`make ir-check`) | met |
| Port buffers | a buffer at every switching port | sign-off electrical passed | met |
| Constraints | every crossing bounded, every port timed | constrained 33 of 33 and exceptions 3 of 3 in run r10 | met |
| Size | about 85,000 placed instances | 184,007 synthesized, 208,061 placed logic instances | missed |
| Scan shift on the final netlist | every chain | 32 chains, all flops read back (`make scan-sim`) | passes on r10 |
| March C- on the final netlist | done and 28 pass flags through the TAP | 28 pass; a stuck bit fails only its own macro (`make mbist-sim`) | passes on r10 |
| Four-state reset | no control output unknown after reset | passes, and fails on two cut resets (`make fourstate-sim`) | passes on r10 |
| Coverage | 90% of lines and branches | 99.0% of lines, 98.3% of branches | met |
| Mutants | 85% of all, 70% of control | 28 of 30 and 15 of 20 with the bench of 474dba9 | met |

## Status

The RTL, the testbench, the reference model and the Murphi models are
complete, and all eleven bench runs pass. RTL freeze is declared at commit
293b28e; after it an RTL change needs a reason from a report, a review or a
failing test. The remaining setup miss (the class nodes' `node_ok` cone) is such
a reason. The design is more than twice the planned size, because the lanes'
state is per tenant; LANES is two. The whole sign-off run r10 on commit 6abfed6 reported every
check and ended SIGNOFF OPEN, with slack as the only open check. Its misses stand in
`signoff/pending` and in the run record "Whole sign-off run with the narrowed
shift constraints". Two fixes of the cone, a registered turn decode and useful
skew on the node registers, came out worse in the layout and stay on the
branches `trial/debit-in-turn` and `trial/eco-node-skew`.

Open: the `node_ok` cone and 15 small setup misses elsewhere, seven surviving
mutants that the bars allow, and a possible race in the group limit logic,
found by reading the RTL and not confirmed in simulation: a limit write in the
same cycle as the load of a queued rewrite of the same group may be lost, since
the rewrite carries the limits read before the write and clears the group's
pending bit when it completes.

## Build and test

The project needs the installed tools listed in `tools/README.rst`, the ASAP7
platform of the installed flow scripts (`$FLOW_HOME/platforms/asap7`), and the
sign-off command `signoff`, which judges the design and is the only sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the reference model tests, the bench on the RTL through `signoff` (lock, design, bench, coverage, mutants), synthesis, the layout flow through detailed routing and the ECO stage, the route check against `signoff/pending`, `signoff --early` on the placed layout, equivalence of the routed netlist with the RTL, the floorplan and scan check, the four-state reset simulation and the target check |
| `make synth` | synthesis at `LANES=2` |
| `make route`, `make gds` | the layout flow; each stage is redone only when the content of its inputs changes |
| `make model` | the two Murphi models of the update rules (needs the Debian package rumur; not in CI) |
| `make signoff` | everything from a clean checkout to GDS, then the whole `signoff` run and the project's own checks (equivalence, route check, floorplan and scan check, scan shift, March C- and four-state simulations, hand-off views, target check, static drop at the MBIST peak) |
| `make ir-check` | the static drop with March C- on all 28 macros, from the activity of the final netlist |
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
