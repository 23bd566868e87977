# Landing-RRB

Landing-RRB is the egress rate rebalancer of a two-port 400GbE NIC. It debits
every dequeued packet from minimum and maximum token buckets at three levels of
a fixed tree (1,024 tenants, 128 groups, 16 class nodes), reports eligibility
changes to the scheduler, and every 8,192 cycles moves unused guarantee to
backlogged siblings by water-filling. It is one flat ASAP7 block, `rrb`, at
1.2 GHz with 28 SRAM macros, full scan, March C- memory BIST and an IEEE 1149.1
TAP.

This README describes release 2.1: the RTL of release 2.0 with the lanes
mended for lane counts that do not divide 8, laid out by run r23 from synthesis
to GDS with a scan chain repair after the clock tree, and judged by the whole
sign-off run r24. **Release 2.1 is not signed off.** With the 24 bumps that the
50 um pitch allows, the static drop at the workload peak is over the
specification's bound on both rails, which `signoff/pending` lists, so
`signoff run signoff/rrb.toml --release` can't pass. The release notes are
[Landing-RRB release 2.1](doc/release_notes_2_1.rst).

Release 2.0 is commit f80ec84, laid out by run r21 and judged by run r22, and
was not signed off either ([Landing-RRB release 2.0](doc/release_notes_2_0.rst)).
Release 1.0 is commit ce5e239, signed off by run r15. Release 1.1 was ECO 1 on
the routed database of release 1.0 and was not signed off. The ECO's patches,
stage and configuration (`eco/`, `flow/eco1.mk`, `flow/eco1.tcl`,
`flow/settings/eco1.tcl`, `scripts/eco_*.py`, `tools/eco_hooks.tcl` and
`signoff/rrb_eco1.toml`) stay in the tree for its record, outside the build and
CI, and run at commit 4ee2d39 ([Landing-RRB ECO 1](doc/eco1.rst)).

![Routed layout](doc/layout.png)

The picture is the routed layout of run r23, made by `make doc/layout.png`.
The placement by unit, the clock tree and the congestion map are in Floorplan
and power, section Pictures, from earlier layouts.

The ports, registers and TAP of the block are given in [Landing-RRB interface](doc/interface.rst), and the hand-off views, clock figures, port budgets, resets, power, scan chains and capture protocol that the NIC top needs in [Landing-RRB integration notes](doc/integration.rst). The tools that run each step are listed in `tools/README.rst`.

## Targets and results

Layout figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10%
on the macros and 25 ps setup uncertainty, from run r23 unless a row names
another run. The flow rows are the layout tool's own timing, the clock figures
come from `make targets-check` with derates off, and the bench figures from
sign-off's bench on the RTL of release 2.1 in run r24.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock | 1.2 GHz (833 ps) | setup WNS +7.1 ps, TNS 0 in the flow | met (flow) |
| Sign-off slack, four modes | no negative slack | run r24: slack 96 of 96 items and corners 17 of 17 at SS and FF in the four modes; worst setup +13.9 ps at SS, worst hold +12.0 ps at FF | met (sign-off) |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | +12.3 ps in the flow | met (flow) |
| Sustained dequeues | at least 992 per 1,000 cycles | 992 | met (RTL) |
| Dequeue to eligibility, uncontended | at most 8 cycles | 8 | met (RTL) |
| No eligibility change lost, however long `elig_ready` stays low | every node's last word gives its state once drained | `elig_stall` and `init_fall` pass (stalled picks of tenants 0 to 15, nodes that fall to 00 before their initialization word leaves) | met (RTL) |
| Full rebalance | 1,024 cycles at eight lanes, 4,096 at two; 1,024 times ceil(8 / LANES) at any lane count (Schedule) | 3,843 at two lanes; 2,884 at three, 1,925 at five to seven and 979 at eight (`make bench-lanes`) | met (RTL) |
| Group limit write to the bucket's rates | within one refresh round (32,768 cycles) | `limit_race` passes | met (RTL) |
| Tenant limit write to the bucket's rates | `cfg_min << 5` and `cfg_max << 5` within one refresh round at 2 to 8 lanes | `lane_late` 23,368 cycles at worst at two lanes; `limit_alias`, `limit_displaced` and `limit_offered` pass; all four, `reset_access`, `converge` and `workload` pass at 3, 5, 6, 7 and 8 lanes (`make bench-lanes`); at four lanes, outside CI, `limit_alias`, `converge` and `workload` passed once (`make bench-lanes4 LANES_COUNTS=4`) and the RTL is proved equal to that before the lanes' mend | met (RTL) |
| Ring access during a core reset | a read gives the register or an error, a write an error | `reset_access` passes (88 accesses, `rst_n` swept over 44 cycles) | met (RTL) |
| Insertion delay, every mode | at most 380 ps | 284.5 to 355.3 ps at SS, 194.1 to 258.1 ps at FF, in all four modes | met |
| Clock skew, every mode | at most 60 ps | 56.0 ps at SS, 52.8 ps at FF, in all four modes | met |
| Hold buffers | under 7% of cell area | 0.85% | met |
| SLVT share | at most 28% of instances | 8.5% of 221,530 logic instances | met |
| Scan chains | 32, within 1%, hops at most 30 um | 32 chains of 1,291 to 1,292; longest hop 25.0 um on the routed layout in the order of the hand-off chains (`make chains-check`), 25.0 um at placement | met |
| Outline | 1.5:1, die at most 58,000 um2 | 293.706 x 197.100 um, 57,889.5 um2 | met |
| Bumps | VDD and VSS on a 50 um pitch | 24 bumps on one 6 by 4 array, the rails in a checkerboard | met |
| Static IR drop, workload | at most 3% at 1.25 times peak; the block's share 2.4% at the peak | 3.56% on VDD and 3.04% on VSS at 337.5 mW (run r24); 4.45% and 3.81% at 1.25 times | missed, listed in `signoff/pending` |
| Static IR drop, MBIST on all 28 macros | at most 3% at 1.25 times peak | 2.52% on VDD and 2.45% on VSS at 1.25 times 174 mW (`make ir-check`) | met |
| North input buffers | a bound of 60 ps on the slew at their loads | 54.3 ps at worst | met (flow) |
| Timing views against flat timing | within 2 ps or 1% | eleven north inputs off (`deq_group[6]`, five `deq_length` and five `deq_tenant` bits) by 2.4 to 16.8 ps, the view the tighter side, listed in `signoff/pending` | listed miss |
| Size | first estimate about 85,000 placed instances at eight lanes (55,000 at two) | 194,958 synthesized cells, 221,530 placed logic instances at two lanes | first estimate missed |
| Scan shift on the final netlist | every chain | 32 chains, all flops read back, and a swapped chain definition fails (`make scan-sim`) | passes |
| Capture on the final netlist | one pattern, launch and capture at 833 ps | 166 predicted bits, and a left-out capture pulse fails (`make capture-sim`) | passes |
| March C- on the final netlist | done and 28 pass flags through the TAP | 28 pass; a stuck bit fails only its own macro (`make mbist-sim`) | passes |
| Four-state reset | no control output unknown after reset | passes, and fails on two cut resets (`make fourstate-sim`) | passes |
| Equivalence | the final netlist equals the RTL | EQUIVALENT (`make equiv`) | passes |
| Coverage | 90% of lines and branches | 99.28% of lines, 98.69% of branches (run r24) | met |
| Mutants | 85% of all, 70% of control | 28 of 30 and 15 of 20 (run r24) | met |

## Status

Release 2.1 mends two faults of release 2.0, each with a run of the project's
own tests or checks that fails before its mend:

- At a lane count that does not divide 8 (3, 5, 6 or 7), the lanes took
  `8 / LANES` banks each, so some banks had no lane, and a limit write to a
  tenant of such a bank reached a tenant of another. Every lane now serves
  `ceil(8 / LANES)` sibling slots and idles in a slot that has no bank, and the
  group engine's round robin of the lanes wraps at `LANES`. `limit_alias` and
  the limit, convergence and workload runs fail at 3, 5, 6 and 7 lanes before
  the mend and pass after it (`make bench-lanes`, in CI). The logic at two,
  four and eight lanes is unchanged: the mended RTL at two lanes is equal to the
  routed netlist of release 2.0, and at four and eight lanes to the RTL before
  the mend.
- The scan hop target was judged on the placed layout only, and the clock tree
  stage's resizing and legalization can stretch hops afterwards (release 1.0's
  routed layout reached 34.6 um, release 2.0's 29.5 um). `make chains-check`
  now judges the routed layout in the order of the hand-off's chain
  definitions (in CI and among the project's checks, with the planted fault
  `long_scan_hop`), and the tree stage reverses the shortest run of flops
  beside any hop over 27 um. On run r23 the longest hop of the routed layout is
  25.0 um and no run needed reversing; on the placement of release 2.0 the
  repair took the longest hop from 29.5 to 26.5 um.

The layout of run r23 also needed two changes of the ECO stage: the north input
buffers are sized on extracted wires in up to three rounds, and a last round of
routed repair with the north chains held wins back the setup that their sizing
costs (run record r23).

Open items and known weaknesses:

- Not signed off. The whole run r24 (`signoff run signoff/rrb.toml -j 8
  --record` on fb4b7bc, 1 hour 45 minutes) ended SIGNOFF FAIL: 26 checks
  passed, `ir` open under its pending rows, `rtl` failed because it could not
  pair seven equal sign bits of the class state's `debit_offset[0][1]` (which
  `make equiv` proves), and `faults` erred on `long_scan_hop`, whose expected
  message the chain check's self-test also prints. Both are mended in the
  sign-off configuration (run record r24), and `signoff run
  signoff/rrb.toml -j 8 --only rtl,faults` on 05594dd then passed both (rtl
  7 of 7, faults 13 of 13). No whole run followed the mends.
- The listed `debit_offset` registers feed 442 class state registers, whose
  equality the rtl check now takes from 64 random runs; 68 of them, low bits
  of the class nodes' `min_tokens`, never changed in those runs, so only `make
  equiv` and the bench speak for them.
- The static drop at the workload peak is over the bound on both rails
  (Floorplan and power, Static drop). With 12 bumps a rail on the 50 um array
  nearly all of the drop is lateral in the M8 and M9 mesh, which is already at
  the deck's widest straps and spacing, and three arrangements of the array and
  the mesh missed the bound. More supply metal can only come from the signal
  tracks of M6 and M7.
- `signoff run signoff/rrb.toml --release` was not run: it can't pass with the
  drop rows open. The release faults (those marked release below) were
  therefore not planted by sign-off on this layout.
- The timing views differ from flat timing at eleven north inputs, the view
  the tighter side by up to 16.8 ps; the cells behind it were not traced on
  run r23.
- In the slow timing view the latest `clk` path passes the specification's
  380 ps for a clock transition at the port over about 236 ps (388.5 ps at the
  table's last point, 319 ps); the specification bounds no transition at the
  clock port (Integration notes, Clocks).
- The tree stage's chain repair reversed no run on run r23; it was tried only
  on the placement of run r21.
- At four lanes the bench ran once, by hand, and not in CI.
- Rows G6 and G7 and the held-rewrite wait of the lanes are closed by reading:
  no bench run fails without their rules.
- Mutant survivors of run r24: 6 and 90 in the March C- controller, 25, 93,
  98, 107 and 108 in the group engine; none has a better test yet.
- The bench's register run writes depths of 1,000 to 4,000 bytes with
  MAX_FRAME at 4,660 before it restores them, a setting that the interface now
  does not allow.
- A taken dequeue is never held in the skid buffer, so the D1 row of the
  specification's pipeline table gives no later case.
- The pending bit proof (`make pending-proof`) is bounded at 24 cycles from
  reset, which reaches no final write; the checker of `make bench-checked`
  runs outside sign-off, whose bench may not bind into the design.
- The capture protocol was simulated for one `clk` pattern only, and no ATPG
  tool was run, so fault coverage and the masks of a pattern set are unknown
  (Integration notes, Scan test).
- `limit_race` sweeps one phase of the ring clock against the core clock with
  one seed.
- The size target is missed, as in the table.
- `flow/eco.tcl` and `flow/north_inputs.tcl` repeat procedures of
  `flow/eco1.tcl` (cell and net bookkeeping, the north input chains), which is
  kept unchanged as the record of ECO 1 and is outside the build.

## Build and test

The project needs the installed tools listed in Tools (in `tools/`), the ASAP7
platform of the installed flow scripts (`$FLOW_HOME/platforms/asap7`), and the
sign-off command `signoff`, which judges the design and is the only sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command. Beside synthesis and the layout it runs the reference model tests, the bench through `signoff` (lock, design, bench, coverage, mutants), the bench with the pending bit checker, the bench at 3, 5, 6, 7 and 8 lanes (`make bench-lanes`), the class bounds proof and the pending bit proof; the layout group is synthesis, the flow through its last stage, the route check against `signoff/pending`, `signoff --early` on the placed layout, equivalence of the routed netlist with the RTL, the floorplan and scan check of the placed layout, the scan chain check of the routed layout, the four-state reset and capture simulations and the target check |
| `make synth` | synthesis at `LANES=2` |
| `make class-bounds` | the proof that the class state equals its forms before the bounds changes, and its self-test on a copy with one bound moved (in CI) |
| `make layout-pictures` | the placement by unit, the clock tree and the congestion map of the routed layout |
| `make timing-summary` | the worst setup and hold paths and the ten worst endpoints of a whole sign-off run, for its record |
| `make bench-lanes` | the bench built on copies of the top whose LANES default is 3, 5, 6, 7 and 8 (`make bench-lanes3` and so on, one count each), with the runs `limit_alias`, `lane_late`, `limit_displaced`, `limit_offered`, `reset_access`, `converge` and `workload` at each (in CI) |
| `make chains-check` | the scan chain rules (32 chains within 1%, hops of at most 30 um, wiring, lockup latches, chain ends, coverage) on the routed layout, in the order of the hand-off's `scan_chains.json`, after a self-test on a bad case (in CI) |
| `make bench-checked` | the bench built as sign-off builds it, with the group engine's pending bit checker bound, and every run of its list (in CI) |
| `make pending-proof` | the bounded proof of the group pending bit rule, 24 cycles from reset, and its self-test with the merge and staged race windows reopened (in CI) |
| `make route`, `make gds` | the layout flow; each stage is redone only when the content of its inputs changes |
| `make model` | the two Murphi models of the update rules (needs the Debian package rumur; not in CI) |
| `make signoff` | everything from a clean checkout to the GDS and the hand-off views, then the project's own checks (equivalence, route check, floorplan and scan check, routed scan chain check, scan shift, capture, March C- and four-state simulations, hand-off views, their check against flat timing and the plain SDC check of the mode views, target check, static drop at the MBIST peak) and the whole `signoff run signoff/rrb.toml`; `SIGNOFF_FLAGS=--release` applies the release bars and the release faults |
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
`mbist-sim-only`, `floorplan-check-only`, `chains-check-only`, `handoff-check-only`,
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
| `long_scan_hop` | a flop in the middle of chain 0 of the routed layout 40 um off its place | `make chains-check` | every run |
| `swap_scan_chains` | two chains that exchange their flops in the chain definition | `make scan-sim` | every run |
| `ram_stuck_bit` | bit 9 of every estimator macro read stuck at 1 in the macro model | `make mbist-sim` | release |
| `cut_ring_reset` | the flop of `ring_out_valid` cut from reset in the routed netlist | `make fourstate-sim`, routed netlist only | every run |
| `invert_output_buffer` | the output buffer of `ring_out_valid` in the routed netlist turned into an inverter | `make equiv` | release |
| `slvt_netlist` | every RVT cell of the routed netlist swapped for SLVT | `make targets-check` | every run |
| `raise_mbist_drop` | the worst VDD drop of the MBIST analysis two and a half times as large | `make ir-check` | every run |
| `drop_lef_pin` | the pin of `deq_ready` removed from the hand-off LEF | `make handoff-check` | every run |
| `north_slew_over` | the last stage's summary with a north input slew 5 ps over its bound | `make flow-check-only` | every run |
| `view_setup_shift` | the setup arcs of `deq_group[0]` in the slow view 10 ps off | `make views-check-only` | every run |
| `views_sdc_method` | a mode view whose case analysis takes its value from a method call | `make views-sdc-check-only` | every run |
| `held_rewrite_merge` | the group engine's merge without its held-rewrite term (row G3) | sign-off's bench, run `limit_race` | release |

`make capture-sim` has no planted fault of its own; its run without the capture
pulse is run inside it.

The faults of the floorplan, chain, target, drop and hand-off checks damage the built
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
