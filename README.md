# Landing-RRB

Landing-RRB is the egress rate rebalancer of a two-port 400GbE NIC. It debits
every dequeued packet from minimum and maximum token buckets at three levels of
a fixed tree (1,024 tenants, 128 groups, 16 class nodes), reports eligibility
changes to the scheduler, and every 8,192 cycles moves unused guarantee to
backlogged siblings by water-filling. It is one flat ASAP7 block, `rrb`, at
1.2 GHz with 28 SRAM macros, full scan, March C- memory BIST and an IEEE 1149.1
TAP. Release 1.0 is commit ce5e239. Run r15, `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of that commit with an empty build
folder, ended **SIGNOFF PASS** with the release bars, `signoff/pending` empty
and all 14 planted faults caught. The project's own checks passed except
`make views-check`, which fails at nine north inputs where the timing views are
tighter than flat timing (a listed miss). The release notes are [Landing-RRB
release 1.0](doc/release_notes.rst), and the table below comes from run r15.

![Routed layout](doc/layout.png)

The picture is the routed layout after the ECO stage of run r13 (run record "Closure of the group limit race"), made by `make doc/layout.png`. The placement by unit, the clock tree and the congestion map after global route are in Floorplan and power, section Pictures.

The ports, registers and TAP of the block are given in [Landing-RRB interface](doc/interface.rst), and the hand-off views, clock figures, port budgets, resets, power and scan chains that the NIC top needs in [Landing-RRB integration notes](doc/integration.rst).

## Targets and results

Layout figures come from run r15 (release 1.0, commit ce5e239), whose figures
equal those of run r13 (commit e172df6), at the slow corner (SS,
0.63 V, 100 C) with 5% derates, 10% on the macros and 25 ps setup uncertainty.
The core clock row is the layout tool's own timing after the ECO stage, the
sign-off rows are those of `signoff`, the clock figures come from `make
targets-check` with derates off, and the bench figures come from the RTL. The
design is flat, so its sign-off timing is the flat timing of the block.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock | 1.2 GHz (833 ps) | setup WNS +9.1 ps, TNS 0 after the ECO (+9.0 ps after the route stage) | met (flow) |
| Sign-off slack, four modes | no negative slack | 96 of 96 items in run r13; worst setup +14.6 ps at SS in func, capture and mbist | met |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | worst hold +11.9 ps at FF in run r13; +12.2 ps in the flow | met |
| Sustained dequeues | at least 992 per 1,000 cycles | 992 | met (RTL) |
| Dequeue to eligibility, uncontended | at most 8 cycles | 8 | met (RTL) |
| Full rebalance | 8,192 / LANES cycles | 3,843 at two lanes | met (RTL) |
| Group limit write to the bucket's rates | within one refresh round (32,768 cycles) | 0 of 128 writes lost and 0 of 128 groups late in the bench run `limit_race`, every offset of the 128-cycle window around the write's send | met (RTL) |
| Insertion delay, every mode | at most 380 ps | 304.6 to 374.2 ps at SS, 208.4 to 265.0 ps at FF, in all four modes | met |
| Clock skew, every mode | at most 60 ps | 54.4 ps at SS, 45.9 ps at FF, in all four modes | met |
| Hold buffers | under 7% of cell area | 0.99% | met |
| SLVT share | at most 28% of instances | 9.6% of 207,903 logic instances | met |
| Scan chains | 32, within 1%, hops at most 30 um | 32 chains of 1,220 to 1,221, longest hop 24.6 um | met |
| Outline | 1.5:1, die at most 58,000 um2 | 293.706 x 197.100 um, 57,889.5 um2, frozen at the outline of run r11; 62.65% at the floorplan, 70.40% placed | met |
| Static IR drop, workload | at most 3% at 1.25 times peak; the block's share 2.4% at the peak, which is the whole 3% at 1.25 times | run r13: 1.37% (9.6 mV) on VDD and 1.49% (10.5 mV) on VSS at 333.5 mW over the traffic window, against the locked 2.4% | met |
| Static IR drop, MBIST on all 28 macros | at most 3% at 1.25 times peak | run r13: 1.59% on VDD and 1.68% on VSS at 1.25 times 0.171 W (`make ir-check`) | met |
| Port buffers | a buffer at every switching port | sign-off electrical passed, 25 of 25 items in run r13 | met |
| Constraints | every crossing bounded, every port timed | constrained 33 of 33 and exceptions 3 of 3 in run r13 | met |
| Size | first estimate about 85,000 placed instances at eight lanes (55,000 at two); corrected estimate at two lanes about 181,000 synthesized cells and 206,000 placed instances | 182,457 synthesized cells, 207,903 placed logic instances in run r13 | first estimate missed |
| Scan shift on the final netlist | every chain | 32 chains, all 39,046 flops read back, and a swapped chain definition fails (`make scan-sim`) | passes on r13 |
| March C- on the final netlist | done and 28 pass flags through the TAP | 28 pass; a stuck bit fails only its own macro (`make mbist-sim`) | passes on r13 |
| Four-state reset | no control output unknown after reset | passes, and fails on two cut resets (`make fourstate-sim`) | passes on r13 |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.5% of branches | met |
| Mutants | 85% of all, 70% of control | 28 of 30 and 15 of 20 in run r13 | met |

## Status

The RTL, the testbench, the reference model and the Murphi models are
complete, and the twelve runs in the bench's list pass. RTL freeze is declared
at commit 293b28e; after it an RTL change needs a reason from a report, a
review or a failing test. Since the freeze the RTL has changed as follows:

| Commit | Change | Reason |
|---|---|---|
| 2c6108a | the class state's refill and debit tests compare the tokens with bounds made from registers | the setup miss of run r10 in the class nodes' `node_ok` cone; `make class-bounds` proves the module equal to its earlier form |
| 99f7045 | the eligibility queue's push permission comes from a flop, and its output is a stage of three words, so `elig_ready` drives only the pop and the stage's muxes | the setup misses of trials t4 to t6 behind `elig_ready` (-24 ps), about 20 logic levels from a port with 330 ps of input delay |
| 5b15ad3, 92b0188, e58b3a9 | the class state's bounds are registered, from the rate of the turn after next and with `init_start` at their last select | the misses of trial t6 at `full_bound` (-18 ps) and of trial tb at `debit_offset` (-63 ps after the clock tree), both behind the turn decode or the core reset's release; `make class-bounds` proves the module equal to the earlier forms |
| d68823c, cd52bfd | the group engine matches limit and final writes with its queued rewrites a cycle ahead, sends the rewrite of the refresh entry in place of that refresh, and keeps the pending bit past a merge while a stale rewrite of the group is offered or held | the bench run `limit_race`: 2 of 512 writes lost and 4 groups loaded late on 6f9e619, then 2 of 128 lost on d68823c |

Synthesis runs at high effort, and the outline is frozen at that of run r11,
so the power grid and its feed points stay put as the netlist grows. The VSS
bumps share the VDD rows, offset by half a pitch in x, which brought the VSS
drop at the north edge from 2.38% to 1.34% on the layout of run r11. Sign-off's
power is taken over the workload's traffic window, which holds a whole
rebalance. The design is more than twice the planned size, because the lanes'
state is per tenant; LANES is two, and the specification's size section gives
the corrected estimate. The record of the runs is "Closure of the group limit
race" in `runs/`.

Open items and known weaknesses:

- `make views-check` fails at nine north inputs, where the timing views are 2.0
  to 21.7 ps tighter than OpenSTA's flat timing (integration notes, Timing
  views).
- The SDCs in `views/` are still those of release 1.0, block scope and with
  OpenSTA-only commands. `make views` now writes plain SDC, which passes `make
  views-sdc-check` on the release 1.0 layout, and replaces them when the views
  are committed from the ECO's layout. Until then the built SDCs differ from
  the committed ones, which sign-off's comparison of the two reports; that
  comparison was not run here.
- The capture protocol was simulated for one `clk` pattern only. A `ring_clk`
  capture, `tck` running during capture, overlapped load and unload, the
  timing of `scan_en` and the pulses, and the register file's read of an entry
  written at the same edge were not exercised, and no ATPG tool was run, so
  fault coverage and the masks of a pattern set are unknown (Integration
  notes, Scan test).

- Seven mutants of run r11 survive within the bars. Mutant 6 is shown, by a
  proof at the macros' pins, to change only the address while the macro is
  idle; 90, 92, 98, 107 and 108 change nothing that a run can aim at from the
  ports, and 23 is undecided. Their findings are in "Surviving mutants of
  the last whole sign-off run".
- The pending bit proof (`make pending-proof`) is bounded at 24 cycles from
  reset, which reaches no final write; the checker of `make bench-checked`
  runs outside sign-off, whose bench may not bind into the design.
- The held-rewrite window of row G3 of the design review is closed by reading;
  no run places a merge while a rewrite of the group is held in the slot
  arbiter. The lanes may have a late load of the same kind as G2 during the
  rebalance window, found by reading and not checked.
- `limit_race` sweeps one phase of the ring clock against the core clock with
  one seed, aims its dequeue at the merge path only, and judges the maximum
  rate. The twelve runs take about 33 to 43 s together on this machine
  depending on its load, against the 40 s that sign-off asks for.
- The size target is missed, as in the table.
- The sign-off rtl check rests some compare points on random cycles, and its
  drc check runs the deck on sampled windows; both are notes of run r13 and not faults.

## Build and test

The project needs the installed tools listed in Tools (in `tools/`), the ASAP7
platform of the installed flow scripts (`$FLOW_HOME/platforms/asap7`), and the
sign-off command `signoff`, which judges the design and is the only sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the reference model tests, the bench on the RTL through `signoff` (lock, design, bench, coverage, mutants), the bench with the pending bit checker, the class bounds proof, the pending bit proof, synthesis, the layout flow through detailed routing and the ECO stage, the route check against `signoff/pending`, `signoff --early` on the placed layout, equivalence of the routed netlist with the RTL, the floorplan and scan check, the four-state reset simulation, the capture simulation and the target check |
| `make synth` | synthesis at `LANES=2` |
| `make class-bounds` | the proof that the class state equals its forms before the bounds changes, and its self-test on a copy with one bound moved (in CI) |
| `make layout-pictures` | the placement by unit, the clock tree and the congestion map of the routed layout |
| `make timing-summary` | the worst setup and hold paths and the ten worst endpoints of a whole sign-off run, for its record |
| `make bench-checked` | the bench built as sign-off builds it, with the group engine's pending bit checker bound, and every run of its list (in CI) |
| `make pending-proof` | the bounded proof of the group pending bit rule, 24 cycles from reset, and its self-test with the merge and staged race windows reopened (in CI) |
| `make route`, `make gds` | the layout flow; each stage is redone only when the content of its inputs changes |
| `make model` | the two Murphi models of the update rules (needs the Debian package rumur; not in CI) |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then the project's own checks (equivalence, route check, floorplan and scan check, scan shift, capture, March C- and four-state simulations, hand-off views, their check against flat timing and the plain SDC check of the mode views, target check, static drop at the MBIST peak) and the whole `signoff` run; `SIGNOFF_FLAGS=--release` applies the release bars and the release faults |
| `make handoff`, `make handoff-sums` | the whole hand-off set in `build/handoff` (GDS, routed netlist, LEF, Liberty and SPEF at SS and FF, the mode constraints, the scan chains), and the sha256 of the built GDS, netlist and SPEF and of the committed views |
| `make views` | the hand-off views in `build/views`: the abstract LEF, the timing views at the slow and fast corners (written by the layout tool, one corner a session, from the constraints without the input driver), the constraints of the four modes (plain SDC with every value written out, and the port budgets' reference pins and the design objects that the constraints query taken from the layout) and the scan chains |
| `make views-commit` | copies `build/views` to `views/`, which is committed and which sign-off compares with the next build |
| `make views-sdc-check` | each mode's SDC in `build/views` must run in an interpreter that knows only SDC commands, read into OpenSTA on the routed netlist with only the libraries loaded and no warning, and give OpenSTA the same constraints as the mode's own SDC with the sign-off helper; three damaged copies of the `func` view (a method call, a misspelled pin, a changed derate) must fail (Integration notes, Views) |
| `make capture-sim` | one capture pattern on the routed netlist in the simulator: scan entry through the TAP, a load, launch and capture pulses of `clk` 833 ps apart, an unload compared with the values predicted for 166 flops, and the exit; the same run without the capture pulse must fail, and one with the macros set to known contents after the load must unload no unknown bit (Integration notes, Scan test) |
| `make views-check` | each timing view against OpenSTA's flat timing of the routed netlist at its corner, with the same derates on both sides (setup and hold at the north and ring inputs, clock to output at the north and ring outputs, clock insertion), within 2 ps or 1%; the fast view against slow timing and a slow view that OpenSTA writes with the input driver left in must fail. It fails at 9 north inputs (8 slow, 1 fast), where the view is up to 21.7 ps tighter than flat timing; this is a listed miss (Integration notes, Timing views) |
| `make ir-check` | the static drop with March C- on all 28 macros, from the activity of the final netlist |
| `python3 -m pytest model` | the reference model's tests |

`build/` may be a link to a folder elsewhere; CI starts with it empty.

### Planted faults

Sign-off's faults check plants each fault of `signoff/rrb.toml` in a copy of the
project and its build, and the named check must then fail where it passes on a
clean copy. A fault is a patch in `tests/faults/` or a script there that damages a
built file of the copy. Its command is one of the project's checks, and the
targets that end in `-only` (`make flow-check-only`, `scan-sim-only`,
`mbist-sim-only`, `floorplan-check-only`, `handoff-check-only`,
`targets-check-only`, `ir-check-only`, `equiv-only`) run a check on the files
already built and remake nothing, because a copy with new file dates could
otherwise redo synthesis or the layout. The faults marked for release take more
than about two minutes and run only with `--release`.

| Fault | Planted in | Check that must fail | Runs |
|---|---|---|---|
| `group_limit_race` | the group engine as before commits d68823c and cd52bfd | sign-off's bench, run `limit_race` | release |
| `merge_held_rewrite` | a merge that clears the pending bit while a stale rewrite of its group is offered or held | `make bench-checked` | release |
| `pending_read_window` | a pending rewrite read that a limit write follows a cycle later is still delivered | `make pending-proof` | every run |
| `class_floor_bound` | the class state's floor bound after a refill write one token low | `make class-bounds` | release |
| `settle_cap_order` | the reference model caps a bucket before the charge | `make model-tests` | every run |
| `feed_point_shift` | one VDD feed point of the configuration 1 um off its strap | `make flow-check` | every run |
| `lower_bank_macro` | a bank macro four rows below the north edge in the placed layout | `make floorplan-check` | every run |
| `swap_scan_chains` | two chains that exchange their flops in the chain definition | `make scan-sim` | every run |
| `ram_stuck_bit` | bit 9 of every estimator macro read stuck at 1 in the macro model | `make mbist-sim` | release |
| `cut_ring_reset` | the flop of `ring_out_valid` cut from reset in the routed netlist | `make fourstate-sim`, routed netlist only | every run |
| `invert_output_buffer` | the output buffer of `ring_out_valid` in the routed netlist turned into an inverter | `make equiv` | release |
| `slvt_netlist` | every RVT cell of the routed netlist swapped for SLVT | `make targets-check` | every run |
| `raise_mbist_drop` | the worst VDD drop of the MBIST analysis two and a half times as large | `make ir-check` | every run |
| `drop_lef_pin` | the pin of `deq_ready` removed from the hand-off LEF | `make handoff-check` | every run |

`make views-check` has no planted fault: it fails today at nine inputs (a listed
miss), and its own bad views are run inside it. `make views-sdc-check` and `make
capture-sim` have no planted fault either, and their damaged views and the run
without the capture pulse are run inside them.

The faults of the floorplan, target, drop and hand-off checks damage the built
reports and views that those checks read, so they test the checks and not the
layout steps that write those files.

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
| `views/` | the hand-off views of the last layout, written by `make views` |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | inputs that the project writes itself |
