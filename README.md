# Landing-RRB

Landing-RRB is the egress rate rebalancer of a two-port 400GbE NIC. It debits
every dequeued packet from minimum and maximum token buckets at three levels of
a fixed tree (1,024 tenants, 128 groups, 16 class nodes), reports eligibility
changes to the scheduler, and every 8,192 cycles moves unused guarantee to
backlogged siblings by water-filling. It is one flat ASAP7 block, `rrb`, at
1.2 GHz with 28 SRAM macros, full scan, March C- memory BIST and an IEEE 1149.1
TAP.

Release 1.0 is commit ce5e239, signed off by run r15 (SIGNOFF PASS with the
release bars). It is frozen: its RTL and layout scripts are in the lock, and
`make synth eco` rebuilds its routed database byte for byte (run r16).
Release 1.1 is ECO 1 on that database ([Landing-RRB ECO 1](doc/eco1.rst)): the
north inputs' buffers moved and sized, plain SDC in the hand-off views, the
capture protocol, bench runs for the lanes' late load and the held-rewrite
merge, and the project's gate-level simulations and class bounds proof in the
team's simulator and equivalence checker. **Release 1.1 is not signed off.** The
bench run `lane_late` fails on the RTL that its layout carries (design review,
row G4), so the release bars of `signoff run signoff/rrb_eco1.toml --release`
can't be met, and the first whole run without them (run r20) had not ended when
these figures were written. The fix of G4 is kept as `eco/eco1_fix.patch` and passes every bench
run, but is not in the layout. The release notes are [Landing-RRB release
1.1](doc/release_notes_1_1.rst), and the table below comes from run r17, the
ECO's layout, unless a row names another run.

![Routed layout](doc/layout.png)

The picture is the routed layout after ECO 1 (run r17), made by `make
doc/layout.png`. The placement by unit, the clock tree and the congestion map
of release 1.0 are in Floorplan and power, section Pictures.

The ports, registers and TAP of the block are given in [Landing-RRB interface](doc/interface.rst), and the hand-off views, clock figures, port budgets, resets, power, scan chains and capture protocol that the NIC top needs in [Landing-RRB integration notes](doc/integration.rst). The tools that run each step are listed in `tools/README.rst`.

## Targets and results

Layout figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10%
on the macros and 25 ps setup uncertainty. The flow rows are the layout tool's
own timing after ECO 1, the clock figures come from `make targets-check` with
derates off, and the bench figures come from the ECO's bench (`make
eco1-bench`) on the RTL of release 1.0. Sign-off figures of run r13 stand for
release 1.0 where no sign-off check was run on the ECO's layout.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock | 1.2 GHz (833 ps) | setup WNS +9.1 ps, TNS 0 after ECO 1 (r17), as in release 1.0 | met (flow) |
| Sign-off slack, four modes | no negative slack | ECO 1, run r20: slack 96 of 96 items and corners 17 of 17 at SS and FF in the four modes; release 1.0: 96 of 96 in run r13, worst setup +14.6 ps | met (run r20, not ended) |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | +5.2 ps in the flow after ECO 1 (+12.2 ps in release 1.0), at a register behind a north input | met (flow) |
| Sustained dequeues | at least 992 per 1,000 cycles | 992 | met (RTL) |
| Dequeue to eligibility, uncontended | at most 8 cycles | 8 | met (RTL) |
| Full rebalance | 8,192 / LANES cycles | 3,843 at two lanes | met (RTL) |
| Group limit write to the bucket's rates | within one refresh round (32,768 cycles) | `limit_race` passes, with four merges placed while a stale rewrite of the group waits, two of them while it is held (row G3) | met (RTL) |
| Tenant limit write to the bucket's rates | within one refresh round (32,768 cycles) | `lane_late`: 20 of 64 writes not loaded after 32,768 cycles on the RTL of the layout; 23,368 cycles at worst with `eco/eco1_fix.patch` | missed on the layout, met with the fix patch (RTL) |
| Insertion delay, every mode | at most 380 ps | 304.6 to 374.3 ps at SS, 208.4 to 265.1 ps at FF, in all four modes | met |
| Clock skew, every mode | at most 60 ps | 54.5 ps at SS, 45.9 ps at FF, in all four modes | met |
| Hold buffers | under 7% of cell area | 0.99% | met |
| SLVT share | at most 28% of instances | 9.6% of 207,903 logic instances | met |
| Scan chains | 32, within 1%, hops at most 30 um | 32 chains of 1,220 to 1,221, longest hop 24.6 um at placement (the ECO moves no flop) | met |
| Outline | 1.5:1, die at most 58,000 um2 | 293.706 x 197.100 um, 57,889.5 um2, frozen at the outline of run r11 | met |
| Static IR drop, workload | at most 3% at 1.25 times peak; the block's share 2.4% at the peak | release 1.0, run r13: 1.37% on VDD and 1.49% on VSS; not run on the ECO's layout | not judged on 1.1 |
| Static IR drop, MBIST on all 28 macros | at most 3% at 1.25 times peak | 1.58% on VDD and 1.68% on VSS at 1.25 times 0.170 W, activity from the simulator (`make ir-check`) | met |
| North input buffers | a bound of 60 ps on the slew at their loads, from the ports that agreed in release 1.0 | 59.7 ps at worst (203.1 ps in release 1.0) | met |
| Timing views against flat timing | within 2 ps or 1% | 6 north inputs off, up to 16.4 ps at `deq_length[5]` (9 in release 1.0, up to 21.7 ps), listed in `signoff/pending` with their cause | listed miss |
| ECO changes | at most 60 cells resized and moved, 20 added, 0 removed, 200 nets rerouted | 31 resized, 19 moved, 0 added, 0 removed, 97 nets | met (flow) |
| Size | first estimate about 85,000 placed instances at eight lanes (55,000 at two); corrected estimate at two lanes about 181,000 synthesized cells and 206,000 placed instances | 182,457 synthesized cells, 207,903 placed logic instances | first estimate missed |
| Scan shift on the final netlist | every chain | 32 chains, all 39,046 flops read back, and a swapped chain definition fails (`make scan-sim`) | passes on r17 |
| Capture on the final netlist | one pattern, launch and capture at 833 ps | 166 of 166 predicted bits, and a left-out capture pulse fails (`make capture-sim`) | passes on r17 |
| March C- on the final netlist | done and 28 pass flags through the TAP | 28 pass; a stuck bit fails only its own macro (`make mbist-sim`) | passes on r17 |
| Four-state reset | no control output unknown after reset | passes, and fails on two cut resets (`make fourstate-sim`) | passes on r17 |
| Equivalence | the final netlist equals the RTL | equal to the RTL of release 1.0 (`make equiv`, 109 s) | passes on r17 |
| Coverage | 90% of lines and branches | ECO's bench on the fix copy: 99.41% of lines, 98.83% of branches (`--only coverage,mutants`); release 1.0, run r13: 99.2%, 98.5% | met on the fix copy; not run on the layout's RTL |
| Mutants | 85% of all, 70% of control | ECO's bench on the fix copy: 28 of 30 and 15 of 20, survivors 6, 23, 90, 92, 97, 106 and 107 (97 and 106 new, not yet answered by a test); release 1.0, run r13: 28 of 30 and 15 of 20 | met on the fix copy; not run on the layout's RTL |

## Status

The RTL of release 1.0 is frozen. ECO 1 changes no RTL in the layout; its bench
changes are `eco/eco1.patch`, which `make eco1-src` applies to a copy in
`build/eco1/src`, and sign-off judges that copy's design with
`signoff/rrb_eco1.toml` (the same limits, a `[frozen]` table that keeps ports,
pins, pin order, outline, clock tree and logic, and the ECO's own goals). The
records are run r16 and r17 ("ECO 1 on the routed layout of release 1.0" in
`runs/`).

Open items and known weaknesses:

- Not signed off. The first whole run of `signoff/rrb_eco1.toml` (run r20,
  without the release bars) passed rebuilt, lock, placement, size, design,
  structure, grid, crossings, equiv, frozen, rtl, lvs, macros, drc, power,
  electrical, parasitics, slack and corners, with bench, coverage, mutants and
  gatesim open under pending rows that all come from `lane_late`. Its drop,
  routing, clocks, constraints, levels, goals and faults checks had not ended
  by the landing time of the session, so they have no verdict, and
  `runs/signoff.csv` holds no figures of `rrb_eco1`. A whole run takes over
  two and a half hours at eight cores here.
- The lanes' late load (row G4): `lane_late` fails on the RTL of the layout.
  Its fix (`eco/eco1_fix.patch`) passes every run of the ECO's bench, but the
  functional ECO did not serve. By structure 36,591 points differ between the
  two syntheses (run r17). By function, on random values at the registers,
  macros and ports (`make eco1-function`, run r19), 535 points differ, and the
  copy closed in three check rounds at 1,713 cells in and 1,102 out. The
  equivalence checker gave no answer on that copy against the patched RTL in
  20 minutes, and the stage's repair and route of it broke the ECO's plan
  (2,059 cells added, 4,979 nets rerouted, one router violation, four north
  inputs at up to 232.1 ps of slew), so the copy is not in the layout
  (Landing-RRB ECO 1, The lanes' fix). `make eco1-fix-bench` passes all 17 of
  its bench items on the fixed copy and then ends FAIL on one item alone, the
  pending row of `lane_late`, which holds for the layout's copy and so has
  nothing to fail on the fixed one.
- A review of the fix found three more faults by reading (rows G5 to G7): two
  ways to lose a tenant limit write that release 1.0 has too, and one at eight
  lanes. They are open, and no run aims at them.
- Six north inputs still differ between the timing views and flat timing, up
  to 16.4 ps, listed in `signoff/pending`. At `deq_length[5]` the cause is an
  AO32x1 with one net on two inputs, which the layout tool and OpenSTA time
  28.1 and 43.4 ps at the same slew and load; sizing it does not cure it. The
  paths of `deq_tenant[8]` and `deq_tenant[9]` were not traced.
- The ECO's hold is +5.2 ps in the flow against +12.2 ps in release 1.0. Hold is
  repaired only under 2 ps, because hold buffers in a north input's chain
  brought the slow slew back in a trial.
- The ECO's bench takes 57 s (on 1.0 RTL) and 66 to 71 s (with the fix) for its
  twelve runs on this machine at a load of about 7 to 12, against the 40 s
  that sign-off asks for, and 47 to 60 s in the runs of r20 and its starts
  (load 9 to 12). The list holds `lane_late` as its own run and `hazards` and
  `capped` in one. A rework of the runs' phases to bring the list under 40 s
  was still at 50 s on the fixed copy and is not on main.
- `make class-bounds` now proves in the equivalence checker, which covers only
  states after reset and an initialization; its planted fault is caught by a
  proof that gives no answer within its budget, not by a difference found.
- The floorplan check passes on the placed layout; on the routed DEF of
  release 1.0 it fails on a hold buffer in chain 9 that it does not follow and
  a 34.6 um hop in chain 31 after the later stages' legalization, which the
  scan target does not allow. This was found by a probe and is not mended.
- The capture protocol was simulated for one `clk` pattern only. A `ring_clk`
  capture, `tck` running during capture, overlapped load and unload, the
  timing of `scan_en` and the pulses, and the register file's read of an entry
  written at the same edge were not exercised, and no ATPG tool was run, so
  fault coverage and the masks of a pattern set are unknown (Integration
  notes, Scan test).
- Seven mutants of run r11 survive within the bars ("Surviving mutants of the
  last whole sign-off run").
- The pending bit proof (`make pending-proof`) is bounded at 24 cycles from
  reset, which reaches no final write; the checker of `make bench-checked`
  runs outside sign-off, whose bench may not bind into the design.
- `limit_race` sweeps one phase of the ring clock against the core clock with
  one seed.
- The size target is missed, as in the table.

## Build and test

The project needs the installed tools listed in Tools (in `tools/`), the ASAP7
platform of the installed flow scripts (`$FLOW_HOME/platforms/asap7`), and the
sign-off command `signoff`, which judges the design and is the only sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command. Beside synthesis and the layout it runs the reference model tests, the bench through `signoff` (lock, design, bench, coverage, mutants), the bench with the pending bit checker, the class bounds proof and the pending bit proof; the layout group is synthesis, the flow through its last stage, the route check against `signoff/pending`, `signoff --early` on the placed layout, equivalence of the routed netlist with the RTL, the floorplan and scan check, the four-state reset and capture simulations and the target check |
| `make synth` | synthesis at `LANES=2` |
| `make class-bounds` | the proof that the class state equals its forms before the bounds changes, and its self-test on a copy with one bound moved (in CI) |
| `make layout-pictures` | the placement by unit, the clock tree and the congestion map of the routed layout |
| `make timing-summary` | the worst setup and hold paths and the ten worst endpoints of a whole sign-off run, for its record |
| `make bench-checked` | the bench built as sign-off builds it, with the group engine's pending bit checker bound, and every run of its list (in CI) |
| `make pending-proof` | the bounded proof of the group pending bit rule, 24 cycles from reset, and its self-test with the merge and staged race windows reopened (in CI) |
| `make route`, `make gds` | the layout flow; each stage is redone only when the content of its inputs changes |
| `make model` | the two Murphi models of the update rules (needs the Debian package rumur; not in CI) |
| `make signoff` | everything from a clean checkout to the GDS and the hand-off views, then the project's own checks (equivalence, route check, floorplan and scan check, scan shift, capture, March C- and four-state simulations, hand-off views, their check against flat timing and the plain SDC check of the mode views, target check, static drop at the MBIST peak) and the whole `signoff run signoff/rrb.toml`; `SIGNOFF_FLAGS=--release` applies the release bars and the release faults |
| `make views-check-only` | the built views timed again against the flat reports already built, and judged |
| `make handoff`, `make handoff-sums` | the whole hand-off set in `build/handoff` (GDS, routed netlist, LEF, Liberty and SPEF at SS and FF, the mode constraints, the scan chains), and the sha256 of the built GDS, netlist and SPEF and of the committed views |
| `make views` | the hand-off views in `build/views`: the abstract LEF, the timing views at the slow and fast corners (written by the layout tool, one corner a session, from the constraints without the input driver), the constraints of the four modes (plain SDC with every value written out, and the port budgets' reference pins and the design objects that the constraints query taken from the layout) and the scan chains |
| `make views-commit` | copies `build/views` to `views/`, which is committed and which sign-off compares with the next build |
| `make views-sdc-check` | each mode's SDC in `build/views` must run in an interpreter that knows only SDC commands, read into OpenSTA on the routed netlist with only the libraries loaded and no warning, and give OpenSTA the same constraints as the mode's own SDC with the sign-off helper; three damaged copies of the `func` view (a method call, a misspelled pin, a changed derate) must fail (Integration notes, Views) |
| `make capture-sim` | one capture pattern on the routed netlist in the simulator: scan entry through the TAP, a load, launch and capture pulses of `clk` 833 ps apart, an unload compared with the values predicted for 166 flops, and the exit; the same run without the capture pulse must fail, and one with the macros set to known contents after the load must unload no unknown bit (Integration notes, Scan test) |
| `make views-check` | each timing view against OpenSTA's flat timing of the routed netlist at its corner, with the same derates on both sides (setup and hold at the north and ring inputs, clock to output at the north and ring outputs, clock insertion), within 2 ps or 1%; the fast view against slow timing and a slow view that OpenSTA writes with the input driver left in must fail. A port that still differs passes only when `signoff/pending` lists it as `views_PORT`, and a listed port that agrees fails the check |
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
| `north_slew_over` | the last stage's summary with a north input slew 5 ps over its bound | `make flow-check-only` | every run |
| `view_setup_shift` | the setup arcs of `deq_tenant[0]` in the slow view 10 ps off | `make views-check-only` | every run |
| `views_sdc_method` | a mode view whose case analysis takes its value from a method call | `make views-sdc-check-only` | every run |
| `held_rewrite_merge` | the group engine's merge without its held-rewrite term (row G3) | sign-off's bench, run `limit_race` | release |

`make capture-sim` has no planted fault of its own; its run without the capture
pulse is run inside it.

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
