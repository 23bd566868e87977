include = "signoff/rrb.limits.toml"
design = "design.json"

related_clocks = [["clk", "ring_clk"]]

[vars]
lanes = "2"

[files]
synth = "build/synth/lanes$lanes/rrb.v"
def = "build/flow/6_eco.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# hand-off views, copied from build/views by make views-commit
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

[[rebuilt]]
committed = "views/scan_chains.json"
built = "build/views/scan_chains.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[[retimed]]
registers = ["u_class.debit_offset*"]
reason = "in every debit_offset word bits 19 to 25 share one data net (a sign extension), and words [0][0] and [1][0] are equal; synthesis keeps them all as registers, and the rtl check of run r24 left seven of them in debit_offset[0][1] without partners and failed the class state registers that they feed, while make equiv proves the routed netlist equal to the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and ring_clk flops, open while the clock is low"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the core reset is sampled by two flops for assertion and release"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n", "trst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "in test mode the synchronizers are bypassed and the tester drives the resets directly"

# register ring to core and back
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req", "u_cfg.ack", "u_cfg.core_up"]
reason = "request and acknowledge levels of the ring hand-off, and the core status"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write", "u_ring.req_addr", "u_ring.req_wdata"]
reason = "held by the station while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.rsp_error", "u_cfg.rsp_data"]
reason = "held by cfg from the rise of the acknowledge until it sees the request fall, a core reset included, and taken by the station on its synchronized acknowledge, at the edge that drops the request"

# tap to core and back
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start", "u_mbist.done"]
reason = "mbist start and done levels"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
reason = "held until start clears, and read only while the synchronized done is high"

# Test mode (the TAP's SCAN_MODE register) needs no entry: every mode's constraints hold
# it by case analysis, so it forms no crossing in any mode (run r6 found the entry unused).

[power]
mode = "func"
# Power is averaged over the workload's traffic, from its first dequeue to the end of the measured
# window, so that the drop is judged at the peak and not diluted by ring setup, initialization and drain.
# The span is 13,288 cycles, longer than a period of 8,192 plus a rebalance of at most 4,096 at two
# lanes, so it holds a whole rebalance at any phase of the period counter.
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
# The feed points are the M9 straps under the VDD and VSS bumps (50 um pitch) of the power grid step.
# feed points begin: written by scripts/power_sources.py from the power grid step
sources.VDD = [
    ["M9", 13.978, 173.225], ["M9", 13.978, 179.475], ["M9", 13.978, 185.725], ["M9", 20.228, 173.225],
    ["M9", 20.228, 179.475], ["M9", 20.228, 185.725], ["M9", 26.478, 173.225], ["M9", 26.478, 179.475],
    ["M9", 26.478, 185.725], ["M9", 13.978, 73.225], ["M9", 13.978, 79.475], ["M9", 13.978, 85.725],
    ["M9", 20.228, 73.225], ["M9", 20.228, 79.475], ["M9", 20.228, 85.725], ["M9", 26.478, 73.225],
    ["M9", 26.478, 79.475], ["M9", 26.478, 85.725], ["M9", 63.978, 123.225], ["M9", 63.978, 129.475],
    ["M9", 63.978, 135.725], ["M9", 70.228, 123.225], ["M9", 70.228, 129.475], ["M9", 70.228, 135.725],
    ["M9", 76.478, 123.225], ["M9", 76.478, 129.475], ["M9", 76.478, 135.725], ["M9", 63.978, 23.225],
    ["M9", 63.978, 29.475], ["M9", 63.978, 35.725], ["M9", 70.228, 23.225], ["M9", 70.228, 29.475],
    ["M9", 70.228, 35.725], ["M9", 76.478, 23.225], ["M9", 76.478, 29.475], ["M9", 76.478, 35.725],
    ["M9", 113.978, 173.225], ["M9", 113.978, 179.475], ["M9", 113.978, 185.725], ["M9", 120.228, 173.225],
    ["M9", 120.228, 179.475], ["M9", 120.228, 185.725], ["M9", 126.478, 173.225], ["M9", 126.478, 179.475],
    ["M9", 126.478, 185.725], ["M9", 113.978, 73.225], ["M9", 113.978, 79.475], ["M9", 113.978, 85.725],
    ["M9", 120.228, 73.225], ["M9", 120.228, 79.475], ["M9", 120.228, 85.725], ["M9", 126.478, 73.225],
    ["M9", 126.478, 79.475], ["M9", 126.478, 85.725], ["M9", 163.978, 123.225], ["M9", 163.978, 129.475],
    ["M9", 163.978, 135.725], ["M9", 170.228, 123.225], ["M9", 170.228, 129.475], ["M9", 170.228, 135.725],
    ["M9", 176.478, 123.225], ["M9", 176.478, 129.475], ["M9", 176.478, 135.725], ["M9", 163.978, 23.225],
    ["M9", 163.978, 29.475], ["M9", 163.978, 35.725], ["M9", 170.228, 23.225], ["M9", 170.228, 29.475],
    ["M9", 170.228, 35.725], ["M9", 176.478, 23.225], ["M9", 176.478, 29.475], ["M9", 176.478, 35.725],
    ["M9", 213.978, 173.225], ["M9", 213.978, 179.475], ["M9", 213.978, 185.725], ["M9", 220.228, 173.225],
    ["M9", 220.228, 179.475], ["M9", 220.228, 185.725], ["M9", 226.478, 173.225], ["M9", 226.478, 179.475],
    ["M9", 226.478, 185.725], ["M9", 213.978, 73.225], ["M9", 213.978, 79.475], ["M9", 213.978, 85.725],
    ["M9", 220.228, 73.225], ["M9", 220.228, 79.475], ["M9", 220.228, 85.725], ["M9", 226.478, 73.225],
    ["M9", 226.478, 79.475], ["M9", 226.478, 85.725], ["M9", 263.978, 123.225], ["M9", 263.978, 129.475],
    ["M9", 263.978, 135.725], ["M9", 270.228, 123.225], ["M9", 270.228, 129.475], ["M9", 270.228, 135.725],
    ["M9", 276.478, 123.225], ["M9", 276.478, 129.475], ["M9", 276.478, 135.725], ["M9", 263.978, 23.225],
    ["M9", 263.978, 29.475], ["M9", 263.978, 35.725], ["M9", 270.228, 23.225], ["M9", 270.228, 29.475],
    ["M9", 270.228, 35.725], ["M9", 276.478, 23.225], ["M9", 276.478, 29.475], ["M9", 276.478, 35.725],
]
sources.VSS = [
    ["M9", 17.228, 126.475], ["M9", 17.228, 132.725], ["M9", 17.228, 138.975], ["M9", 23.478, 126.475],
    ["M9", 23.478, 132.725], ["M9", 23.478, 138.975], ["M9", 29.728, 126.475], ["M9", 29.728, 132.725],
    ["M9", 29.728, 138.975], ["M9", 17.228, 26.475], ["M9", 17.228, 32.725], ["M9", 17.228, 38.975],
    ["M9", 23.478, 26.475], ["M9", 23.478, 32.725], ["M9", 23.478, 38.975], ["M9", 29.728, 26.475],
    ["M9", 29.728, 32.725], ["M9", 29.728, 38.975], ["M9", 67.228, 176.475], ["M9", 67.228, 182.725],
    ["M9", 67.228, 188.975], ["M9", 73.478, 176.475], ["M9", 73.478, 182.725], ["M9", 73.478, 188.975],
    ["M9", 79.728, 176.475], ["M9", 79.728, 182.725], ["M9", 79.728, 188.975], ["M9", 67.228, 76.475],
    ["M9", 67.228, 82.725], ["M9", 67.228, 88.975], ["M9", 73.478, 76.475], ["M9", 73.478, 82.725],
    ["M9", 73.478, 88.975], ["M9", 79.728, 76.475], ["M9", 79.728, 82.725], ["M9", 79.728, 88.975],
    ["M9", 117.228, 126.475], ["M9", 117.228, 132.725], ["M9", 117.228, 138.975], ["M9", 123.478, 126.475],
    ["M9", 123.478, 132.725], ["M9", 123.478, 138.975], ["M9", 129.728, 126.475], ["M9", 129.728, 132.725],
    ["M9", 129.728, 138.975], ["M9", 117.228, 26.475], ["M9", 117.228, 32.725], ["M9", 117.228, 38.975],
    ["M9", 123.478, 26.475], ["M9", 123.478, 32.725], ["M9", 123.478, 38.975], ["M9", 129.728, 26.475],
    ["M9", 129.728, 32.725], ["M9", 129.728, 38.975], ["M9", 167.228, 176.475], ["M9", 167.228, 182.725],
    ["M9", 167.228, 188.975], ["M9", 173.478, 176.475], ["M9", 173.478, 182.725], ["M9", 173.478, 188.975],
    ["M9", 179.728, 176.475], ["M9", 179.728, 182.725], ["M9", 179.728, 188.975], ["M9", 167.228, 76.475],
    ["M9", 167.228, 82.725], ["M9", 167.228, 88.975], ["M9", 173.478, 76.475], ["M9", 173.478, 82.725],
    ["M9", 173.478, 88.975], ["M9", 179.728, 76.475], ["M9", 179.728, 82.725], ["M9", 179.728, 88.975],
    ["M9", 217.228, 126.475], ["M9", 217.228, 132.725], ["M9", 217.228, 138.975], ["M9", 223.478, 126.475],
    ["M9", 223.478, 132.725], ["M9", 223.478, 138.975], ["M9", 229.728, 126.475], ["M9", 229.728, 132.725],
    ["M9", 229.728, 138.975], ["M9", 217.228, 26.475], ["M9", 217.228, 32.725], ["M9", 217.228, 38.975],
    ["M9", 223.478, 26.475], ["M9", 223.478, 32.725], ["M9", 223.478, 38.975], ["M9", 229.728, 26.475],
    ["M9", 229.728, 32.725], ["M9", 229.728, 38.975], ["M9", 267.228, 176.475], ["M9", 267.228, 182.725],
    ["M9", 267.228, 188.975], ["M9", 273.478, 176.475], ["M9", 273.478, 182.725], ["M9", 273.478, 188.975],
    ["M9", 279.728, 176.475], ["M9", 279.728, 182.725], ["M9", 279.728, 188.975], ["M9", 267.228, 76.475],
    ["M9", 267.228, 82.725], ["M9", 267.228, 88.975], ["M9", 273.478, 76.475], ["M9", 273.478, 82.725],
    ["M9", 273.478, 88.975], ["M9", 279.728, 76.475], ["M9", 279.728, 82.725], ["M9", 279.728, 88.975],
]
# feed points end

# Faults of the project's own checks. Each command runs a check on the files already built
# (the -only targets remake nothing), and a fault of a built file damages the copy's file.
[[fault]]
name = "group_limit_race"
patch = "tests/faults/group_limit_race.patch"
fails = "bench:run/test=limit_race"
release = true

[[fault]]
name = "merge_held_rewrite"
patch = "tests/faults/merge_held_rewrite.patch"
command = "make bench-checked"
says = "bench-checked: limit_race failed"
release = true

[[fault]]
name = "pending_read_window"
patch = "tests/faults/pending_read_window.patch"
command = "make pending-proof"
says = "pending-proof: FAIL"

[[fault]]
name = "class_floor_bound"
patch = "tests/faults/class_floor_bound.patch"
command = "make class-bounds"
says = "class-bounds: FAIL"
release = true

[[fault]]
name = "settle_cap_order"
patch = "tests/faults/settle_cap_order.patch"
command = "make model-tests"
says = "FAILED model/test_rrb_model.py"

[[fault]]
name = "feed_point_shift"
patch = "tests/faults/feed_point_shift.patch"
command = "make flow-check-only"
says = "differ from build/flow/power_sources.toml"

[[fault]]
name = "lower_bank_macro"
build = "python3 tests/faults/lower_bank_macro.py build/flow/3_place.def"
command = "make floorplan-check-only"
says = "FAIL macros/north_row: bank 1 pair is not flush"
needs = ["build/flow/3_place.def", "build/flow/3_place_chains.json"]

[[fault]]
name = "long_scan_hop"
build = "python3 tests/faults/long_scan_hop.py build/flow/6_eco.def build/flow/scan_chains.json"
command = "make chains-check-only"
says = "scan chain check: 10 rules passed, 1 failed"
needs = ["build/flow/6_eco.def", "build/flow/scan_chains.json"]

[[fault]]
name = "swap_scan_chains"
build = "python3 tests/faults/swap_scan_chains.py build/flow/scan_chains.json"
command = "make scan-sim-only"
says = "scan: chain definition FAIL"
needs = ["build/flow/scan_chains.json", "build/gls/scan/scan_shift_tb.sv"]

[[fault]]
name = "ram_stuck_bit"
patch = "tests/faults/ram_stuck_bit.patch"
build = "make build/gls/mbist/mbist_netlist_tb.sv"
command = "make mbist-sim-only"
says = "mbist-sim: clean macros FAIL"
needs = ["build/flow/6_eco.v", "build/gls/mbist/mbist_netlist_tb.sv"]
release = true

[[fault]]
name = "cut_ring_reset"
build = "sh tests/faults/cut_ring_reset.sh build/flow/6_eco.v"
command = "make fourstate-sim FOURSTATE_CUTS="
says = "fourstate-sim: build/flow/6_eco.v FAIL"
needs = ["build/flow/6_eco.v"]

[[fault]]
name = "invert_output_buffer"
build = "sh tests/faults/invert_output_buffer.sh build/flow/6_eco.v"
command = "make equiv-only"
says = "equivalence: build/flow/6_eco.v differs from the rtl"
needs = ["build/flow/6_eco.v", "build/synth/lanes2/hints/*"]
release = true

[[fault]]
name = "slvt_netlist"
build = "sh tests/faults/slvt_netlist.sh build/flow/6_eco.v"
command = "make targets-check-only"
says = "targets: 1 failed"
needs = ["build/flow/6_eco.v"]

[[fault]]
name = "raise_mbist_drop"
build = "python3 tests/faults/raise_mbist_drop.py build/flow/ir_mbist.log"
command = "make ir-check-only"
says = "ir: 1 failed"

[[fault]]
name = "drop_lef_pin"
build = "python3 tests/faults/drop_lef_pin.py build/handoff/rrb.lef"
command = "make handoff-check-only"
says = "handoff check: 1 failed"
needs = ["build/handoff/rrb.lef", "build/handoff/rrb.v", "build/handoff/rrb_slow.lib", "build/handoff/rrb_fast.lib"]

[[fault]]
name = "north_slew_over"
build = "python3 tests/faults/raise_north_slew.py build/flow/6_eco.summary"
command = "make flow-check-only"
says = "over the bound of 60.0 ps, not listed in signoff/pending"
needs = ["build/flow/6_eco.summary", "build/flow/power_sources.toml"]

[[fault]]
name = "view_setup_shift"
build = "python3 tests/faults/shift_view_setup.py build/views/rrb_slow.lib deq_group[0]"
command = "make views-check-only"
says = "FAIL  deq_group[0]"
needs = ["build/views/rrb_slow.lib", "build/views/rrb_fast.lib", "build/views-check/*"]

[[fault]]
name = "views_sdc_method"
build = "python3 tests/faults/views_sdc_method.py build/views/func.sdc"
command = "make views-sdc-check-only"
says = "views-sdc: 6 passed, 1 failed"
needs = ["build/views/*.sdc", "build/handoff/canonical_*.sdc", "build/flow/6_eco.v"]

[[fault]]
name = "held_rewrite_merge"
patch = "tests/faults/held_rewrite_merge.patch"
fails = "bench:run/test=limit_race"
release = true
