# Landing-RRB

Landing-RRB is the egress rate rebalancer of a two-port 400GbE NIC. It debits
every dequeued packet from minimum and maximum token buckets at three levels of
a fixed tree (1,024 tenants, 128 groups, 16 class nodes), reports eligibility
changes to the scheduler, and every 8,192 cycles moves unused guarantee to
backlogged siblings by water-filling. It is one flat ASAP7 block, `rrb`, at
1.2 GHz with 28 SRAM macros, full scan, March C- memory BIST and an IEEE 1149.1
TAP. The whole sign-off run r11 ended **SIGNOFF PASS**. A group limit race and
late group rate loads, which the bench run `limit_race` shows and sign-off does
not run, stay open with the size miss; they are listed below and in
`signoff/pending`.

![Routed layout](doc/layout.png)

The picture is the routed layout after the ECO stage of run r11 (run record "Whole sign-off run on the class bounds change"), made by `make doc/layout.png`.

## Targets and results

Layout figures come from run r11 (commit 6f9e619) at the slow corner (SS,
0.63 V, 100 C) with 5% derates, 10% on the macros and 25 ps setup uncertainty.
The core clock row is the layout tool's own timing after the ECO stage, the
sign-off rows are those of `signoff`, the clock figures come from `make
targets-check` with derates off, and the bench figures come from the RTL. The
design is flat, so its sign-off timing is the flat timing of the block.
The whole sign-off run r11 ended SIGNOFF PASS, with 28 checks passed and
six not applicable.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock | 1.2 GHz (833 ps) | setup WNS +6.1 ps, TNS 0 after the ECO (-1.4 ps after the route stage) | met (flow) |
| Sign-off slack, four modes | no negative slack | 96 of 96 items in run r11; worst setup +6.9 ps at SS in func, capture and mbist | met |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | 96 of 96 items in run r11; worst hold +11.8 ps at FF; +12.1 ps in the flow | met |
| Sustained dequeues | at least 992 per 1,000 cycles | 992 | met (RTL) |
| Dequeue to eligibility, uncontended | at most 8 cycles | 8 | met (RTL) |
| Full rebalance | 8,192 / LANES cycles | 3,843 at two lanes | met (RTL) |
| Group limit write to the bucket's rates | within one refresh round (32,768 cycles) | 2 of 512 writes lost and 4 of 512 groups loaded late in the bench run `limit_race` (`make known-fail`) | missed, listed |
| Insertion delay, every mode | at most 380 ps | 282.0 to 347.3 ps at SS, 188.6 to 245.9 ps at FF, in all four modes | met |
| Clock skew, every mode | at most 60 ps | 55.8 ps at SS, 46.0 ps at FF, in all four modes | met |
| Hold buffers | under 7% of cell area | 0.88% | met |
| SLVT share | at most 28% of instances | 11.9% of 206,041 logic instances | met |
| Scan chains | 32, within 1%, hops at most 30 um | 32 chains of 1,198 to 1,199, longest hop 24.2 um | met |
| Static IR drop, workload | at most 3% at 1.25 times peak | run r11: 1.36% (9.51 mV) on VDD and 2.38% (16.6 mV) on VSS at 325.7 mW, the average of the whole workload run, against the locked 2.4%; with the traffic window that sign-off now takes, the power and ir checks alone on the r11 layout give 1.37% (9.56 mV) and 2.38% (16.7 mV) at 331.6 mW | met; VSS 0.02 points under the limit |
| Static IR drop, MBIST on all 28 macros | at most 3% at 1.25 times peak | run r11: 1.43% on VDD and 1.80% on VSS at 1.25 times 0.170 W (`make ir-check`) | met |
| Port buffers | a buffer at every switching port | sign-off electrical passed, 25 of 25 items | met |
| Constraints | every crossing bounded, every port timed | constrained 33 of 33 and exceptions 3 of 3 in run r11 | met |
| Size | first estimate about 85,000 placed instances at eight lanes (55,000 at two); corrected estimate at two lanes about 181,000 synthesized cells and 206,000 placed instances | 180,938 synthesized cells, 206,041 placed logic instances in run r11 | first estimate missed |
| Scan shift on the final netlist | every chain | 32 chains, all 38,340 flops read back, and a swapped chain definition fails (`make scan-sim`) | passes on r11 |
| March C- on the final netlist | done and 28 pass flags through the TAP | 28 pass; a stuck bit fails only its own macro (`make mbist-sim`) | passes on r11 |
| Four-state reset | no control output unknown after reset | passes, and fails on two cut resets (`make fourstate-sim`) | passes on r11 |
| Coverage | 90% of lines and branches | 99.0% of lines, 98.3% of branches | met |
| Mutants | 85% of all, 70% of control | 28 of 30 and 15 of 20 in run r11 | met |

## Status

The RTL, the testbench, the reference model and the Murphi models are
complete, and the eleven runs in the bench's list pass. RTL freeze is declared
at commit 293b28e; after it an RTL change needs a reason from a report, a
review or a failing test. Since the freeze the RTL has changed once on main:

| Commit | Change | Reason |
|---|---|---|
| 2c6108a | the class state's refill and debit tests compare the tokens with bounds made from registers, and the late turn decode picks between two ready results | the setup miss of run r10 in the class nodes' `node_ok` cone (-9.4 ps at sign-off); `make class-bounds` proves the new module equal to the old one |

The group limit race is confirmed by the bench run `limit_race`, which lost 2
of 512 writes. A fix in the group engine (the merge's pending clear withheld and
a staged rewrite dropped when a limit write of its group meets them) lost none
of 512, but its layouts missed setup by 49 ps and, with the class bounds
registered as well, by 24 ps, so it stays on the branch
`trial/limit-race-fix` with its specification text. Synthesis runs at high
effort, because at medium effort the class bounds change alone routed at -107
ps (`tools/README.rst`). The design is more than twice the planned size,
because the lanes' state is per tenant; LANES is two. The whole sign-off run r11 on commit 6f9e619 ended
SIGNOFF PASS; its record is "Whole sign-off run on the class bounds change".
Sign-off does not run `limit_race`, so the misses below stand beside that
verdict.

Open items; the first two are also rows of `signoff/pending`:

- The group limit race above, on main.
- Four of 512 groups written without dequeues did not load the new rates
  within one refresh round in `limit_race`, with or without the fix; they
  loaded once the other groups' traffic stopped. The cause is not traced. In
  the group engine a due refresh takes the maintenance port ahead of a staged
  rewrite, which may delay it; this is found by reading and not confirmed.
- The run `limit_race` sweeps the dequeue over 2 to 89 cycles after the
  write's send rather than a whole 128-cycle window, takes 35 to 37 s against
  the bench's 40 s, checks no eligibility words while it runs, and infers a
  lost write from a group still wrong after the traffic stops.
- No proof covers the group engine's pending bit; an attempt gave no answer
  within 25 minutes and is not part of the project.
- Seven mutants survive within the bars: 6 and 90 in the MBIST block, and 23,
  92, 98, 107 and 108 in the group engine. Their findings are in the run
  record "Whole sign-off run with the narrowed shift constraints".
- The size target is missed, as in the table.

## Build and test

The project needs the installed tools listed in `tools/README.rst`, the ASAP7
platform of the installed flow scripts (`$FLOW_HOME/platforms/asap7`), and the
sign-off command `signoff`, which judges the design and is the only sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the reference model tests, the bench on the RTL through `signoff` (lock, design, bench, coverage, mutants), the class bounds proof, synthesis, the layout flow through detailed routing and the ECO stage, the route check against `signoff/pending`, `signoff --early` on the placed layout, equivalence of the routed netlist with the RTL, the floorplan and scan check, the four-state reset simulation and the target check |
| `make synth` | synthesis at `LANES=2` |
| `make class-bounds` | the proof that the class state equals its form before the bounds change, and its self-test on a copy with one bound moved (in CI) |
| `make known-fail` | the bench run `limit_race`, a listed miss kept outside the bench's list; it passes while the run fails as listed and fails on a crash or a missing summary |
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
