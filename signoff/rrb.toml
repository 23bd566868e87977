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
    ["M9", 12.160, 174.160], ["M9", 12.160, 180.160], ["M9", 12.160, 186.160], ["M9", 18.160, 174.160],
    ["M9", 18.160, 180.160], ["M9", 18.160, 186.160], ["M9", 6.160, 174.160], ["M9", 6.160, 180.160],
    ["M9", 6.160, 186.160], ["M9", 12.160, 126.160], ["M9", 12.160, 132.160], ["M9", 12.160, 138.160],
    ["M9", 18.160, 126.160], ["M9", 18.160, 132.160], ["M9", 18.160, 138.160], ["M9", 6.160, 126.160],
    ["M9", 6.160, 132.160], ["M9", 6.160, 138.160], ["M9", 12.160, 72.160], ["M9", 12.160, 78.160],
    ["M9", 12.160, 84.160], ["M9", 18.160, 72.160], ["M9", 18.160, 78.160], ["M9", 18.160, 84.160],
    ["M9", 6.160, 72.160], ["M9", 6.160, 78.160], ["M9", 6.160, 84.160], ["M9", 12.160, 24.160],
    ["M9", 12.160, 30.160], ["M9", 12.160, 36.160], ["M9", 18.160, 24.160], ["M9", 18.160, 30.160],
    ["M9", 18.160, 36.160], ["M9", 6.160, 24.160], ["M9", 6.160, 30.160], ["M9", 6.160, 36.160],
    ["M9", 54.160, 174.160], ["M9", 54.160, 180.160], ["M9", 54.160, 186.160], ["M9", 60.160, 174.160],
    ["M9", 60.160, 180.160], ["M9", 60.160, 186.160], ["M9", 66.160, 174.160], ["M9", 66.160, 180.160],
    ["M9", 66.160, 186.160], ["M9", 54.160, 126.160], ["M9", 54.160, 132.160], ["M9", 54.160, 138.160],
    ["M9", 60.160, 126.160], ["M9", 60.160, 132.160], ["M9", 60.160, 138.160], ["M9", 66.160, 126.160],
    ["M9", 66.160, 132.160], ["M9", 66.160, 138.160], ["M9", 54.160, 72.160], ["M9", 54.160, 78.160],
    ["M9", 54.160, 84.160], ["M9", 60.160, 72.160], ["M9", 60.160, 78.160], ["M9", 60.160, 84.160],
    ["M9", 66.160, 72.160], ["M9", 66.160, 78.160], ["M9", 66.160, 84.160], ["M9", 54.160, 24.160],
    ["M9", 54.160, 30.160], ["M9", 54.160, 36.160], ["M9", 60.160, 24.160], ["M9", 60.160, 30.160],
    ["M9", 60.160, 36.160], ["M9", 66.160, 24.160], ["M9", 66.160, 30.160], ["M9", 66.160, 36.160],
    ["M9", 102.160, 174.160], ["M9", 102.160, 180.160], ["M9", 102.160, 186.160], ["M9", 108.160, 174.160],
    ["M9", 108.160, 180.160], ["M9", 108.160, 186.160], ["M9", 114.160, 174.160], ["M9", 114.160, 180.160],
    ["M9", 114.160, 186.160], ["M9", 102.160, 126.160], ["M9", 102.160, 132.160], ["M9", 102.160, 138.160],
    ["M9", 108.160, 126.160], ["M9", 108.160, 132.160], ["M9", 108.160, 138.160], ["M9", 114.160, 126.160],
    ["M9", 114.160, 132.160], ["M9", 114.160, 138.160], ["M9", 102.160, 72.160], ["M9", 102.160, 78.160],
    ["M9", 102.160, 84.160], ["M9", 108.160, 72.160], ["M9", 108.160, 78.160], ["M9", 108.160, 84.160],
    ["M9", 114.160, 72.160], ["M9", 114.160, 78.160], ["M9", 114.160, 84.160], ["M9", 102.160, 24.160],
    ["M9", 102.160, 30.160], ["M9", 102.160, 36.160], ["M9", 108.160, 24.160], ["M9", 108.160, 30.160],
    ["M9", 108.160, 36.160], ["M9", 114.160, 24.160], ["M9", 114.160, 30.160], ["M9", 114.160, 36.160],
    ["M9", 156.160, 174.160], ["M9", 156.160, 180.160], ["M9", 156.160, 186.160], ["M9", 162.160, 174.160],
    ["M9", 162.160, 180.160], ["M9", 162.160, 186.160], ["M9", 168.160, 174.160], ["M9", 168.160, 180.160],
    ["M9", 168.160, 186.160], ["M9", 156.160, 126.160], ["M9", 156.160, 132.160], ["M9", 156.160, 138.160],
    ["M9", 162.160, 126.160], ["M9", 162.160, 132.160], ["M9", 162.160, 138.160], ["M9", 168.160, 126.160],
    ["M9", 168.160, 132.160], ["M9", 168.160, 138.160], ["M9", 156.160, 72.160], ["M9", 156.160, 78.160],
    ["M9", 156.160, 84.160], ["M9", 162.160, 72.160], ["M9", 162.160, 78.160], ["M9", 162.160, 84.160],
    ["M9", 168.160, 72.160], ["M9", 168.160, 78.160], ["M9", 168.160, 84.160], ["M9", 156.160, 24.160],
    ["M9", 156.160, 30.160], ["M9", 156.160, 36.160], ["M9", 162.160, 24.160], ["M9", 162.160, 30.160],
    ["M9", 162.160, 36.160], ["M9", 168.160, 24.160], ["M9", 168.160, 30.160], ["M9", 168.160, 36.160],
    ["M9", 204.160, 174.160], ["M9", 204.160, 180.160], ["M9", 204.160, 186.160], ["M9", 210.160, 174.160],
    ["M9", 210.160, 180.160], ["M9", 210.160, 186.160], ["M9", 216.160, 174.160], ["M9", 216.160, 180.160],
    ["M9", 216.160, 186.160], ["M9", 204.160, 126.160], ["M9", 204.160, 132.160], ["M9", 204.160, 138.160],
    ["M9", 210.160, 126.160], ["M9", 210.160, 132.160], ["M9", 210.160, 138.160], ["M9", 216.160, 126.160],
    ["M9", 216.160, 132.160], ["M9", 216.160, 138.160], ["M9", 204.160, 72.160], ["M9", 204.160, 78.160],
    ["M9", 204.160, 84.160], ["M9", 210.160, 72.160], ["M9", 210.160, 78.160], ["M9", 210.160, 84.160],
    ["M9", 216.160, 72.160], ["M9", 216.160, 78.160], ["M9", 216.160, 84.160], ["M9", 204.160, 24.160],
    ["M9", 204.160, 30.160], ["M9", 204.160, 36.160], ["M9", 210.160, 24.160], ["M9", 210.160, 30.160],
    ["M9", 210.160, 36.160], ["M9", 216.160, 24.160], ["M9", 216.160, 30.160], ["M9", 216.160, 36.160],
    ["M9", 252.160, 174.160], ["M9", 252.160, 180.160], ["M9", 252.160, 186.160], ["M9", 258.160, 174.160],
    ["M9", 258.160, 180.160], ["M9", 258.160, 186.160], ["M9", 264.160, 174.160], ["M9", 264.160, 180.160],
    ["M9", 264.160, 186.160], ["M9", 252.160, 126.160], ["M9", 252.160, 132.160], ["M9", 252.160, 138.160],
    ["M9", 258.160, 126.160], ["M9", 258.160, 132.160], ["M9", 258.160, 138.160], ["M9", 264.160, 126.160],
    ["M9", 264.160, 132.160], ["M9", 264.160, 138.160], ["M9", 252.160, 72.160], ["M9", 252.160, 78.160],
    ["M9", 252.160, 84.160], ["M9", 258.160, 72.160], ["M9", 258.160, 78.160], ["M9", 258.160, 84.160],
    ["M9", 264.160, 72.160], ["M9", 264.160, 78.160], ["M9", 264.160, 84.160], ["M9", 252.160, 24.160],
    ["M9", 252.160, 30.160], ["M9", 252.160, 36.160], ["M9", 258.160, 24.160], ["M9", 258.160, 30.160],
    ["M9", 258.160, 36.160], ["M9", 264.160, 24.160], ["M9", 264.160, 30.160], ["M9", 264.160, 36.160],
]
sources.VSS = [
    ["M9", 27.160, 177.160], ["M9", 27.160, 183.160], ["M9", 27.160, 189.160], ["M9", 33.160, 177.160],
    ["M9", 33.160, 183.160], ["M9", 33.160, 189.160], ["M9", 39.160, 177.160], ["M9", 39.160, 183.160],
    ["M9", 39.160, 189.160], ["M9", 27.160, 123.160], ["M9", 27.160, 129.160], ["M9", 27.160, 135.160],
    ["M9", 33.160, 123.160], ["M9", 33.160, 129.160], ["M9", 33.160, 135.160], ["M9", 39.160, 123.160],
    ["M9", 39.160, 129.160], ["M9", 39.160, 135.160], ["M9", 27.160, 75.160], ["M9", 27.160, 81.160],
    ["M9", 27.160, 87.160], ["M9", 33.160, 75.160], ["M9", 33.160, 81.160], ["M9", 33.160, 87.160],
    ["M9", 39.160, 75.160], ["M9", 39.160, 81.160], ["M9", 39.160, 87.160], ["M9", 27.160, 27.160],
    ["M9", 27.160, 33.160], ["M9", 27.160, 39.160], ["M9", 33.160, 27.160], ["M9", 33.160, 33.160],
    ["M9", 33.160, 39.160], ["M9", 39.160, 27.160], ["M9", 39.160, 33.160], ["M9", 39.160, 39.160],
    ["M9", 81.160, 177.160], ["M9", 81.160, 183.160], ["M9", 81.160, 189.160], ["M9", 87.160, 177.160],
    ["M9", 87.160, 183.160], ["M9", 87.160, 189.160], ["M9", 93.160, 177.160], ["M9", 93.160, 183.160],
    ["M9", 93.160, 189.160], ["M9", 81.160, 123.160], ["M9", 81.160, 129.160], ["M9", 81.160, 135.160],
    ["M9", 87.160, 123.160], ["M9", 87.160, 129.160], ["M9", 87.160, 135.160], ["M9", 93.160, 123.160],
    ["M9", 93.160, 129.160], ["M9", 93.160, 135.160], ["M9", 81.160, 75.160], ["M9", 81.160, 81.160],
    ["M9", 81.160, 87.160], ["M9", 87.160, 75.160], ["M9", 87.160, 81.160], ["M9", 87.160, 87.160],
    ["M9", 93.160, 75.160], ["M9", 93.160, 81.160], ["M9", 93.160, 87.160], ["M9", 81.160, 27.160],
    ["M9", 81.160, 33.160], ["M9", 81.160, 39.160], ["M9", 87.160, 27.160], ["M9", 87.160, 33.160],
    ["M9", 87.160, 39.160], ["M9", 93.160, 27.160], ["M9", 93.160, 33.160], ["M9", 93.160, 39.160],
    ["M9", 129.160, 177.160], ["M9", 129.160, 183.160], ["M9", 129.160, 189.160], ["M9", 135.160, 177.160],
    ["M9", 135.160, 183.160], ["M9", 135.160, 189.160], ["M9", 141.160, 177.160], ["M9", 141.160, 183.160],
    ["M9", 141.160, 189.160], ["M9", 129.160, 123.160], ["M9", 129.160, 129.160], ["M9", 129.160, 135.160],
    ["M9", 135.160, 123.160], ["M9", 135.160, 129.160], ["M9", 135.160, 135.160], ["M9", 141.160, 123.160],
    ["M9", 141.160, 129.160], ["M9", 141.160, 135.160], ["M9", 129.160, 75.160], ["M9", 129.160, 81.160],
    ["M9", 129.160, 87.160], ["M9", 135.160, 75.160], ["M9", 135.160, 81.160], ["M9", 135.160, 87.160],
    ["M9", 141.160, 75.160], ["M9", 141.160, 81.160], ["M9", 141.160, 87.160], ["M9", 129.160, 27.160],
    ["M9", 129.160, 33.160], ["M9", 129.160, 39.160], ["M9", 135.160, 27.160], ["M9", 135.160, 33.160],
    ["M9", 135.160, 39.160], ["M9", 141.160, 27.160], ["M9", 141.160, 33.160], ["M9", 141.160, 39.160],
    ["M9", 177.160, 177.160], ["M9", 177.160, 183.160], ["M9", 177.160, 189.160], ["M9", 183.160, 177.160],
    ["M9", 183.160, 183.160], ["M9", 183.160, 189.160], ["M9", 189.160, 177.160], ["M9", 189.160, 183.160],
    ["M9", 189.160, 189.160], ["M9", 177.160, 123.160], ["M9", 177.160, 129.160], ["M9", 177.160, 135.160],
    ["M9", 183.160, 123.160], ["M9", 183.160, 129.160], ["M9", 183.160, 135.160], ["M9", 189.160, 123.160],
    ["M9", 189.160, 129.160], ["M9", 189.160, 135.160], ["M9", 177.160, 75.160], ["M9", 177.160, 81.160],
    ["M9", 177.160, 87.160], ["M9", 183.160, 75.160], ["M9", 183.160, 81.160], ["M9", 183.160, 87.160],
    ["M9", 189.160, 75.160], ["M9", 189.160, 81.160], ["M9", 189.160, 87.160], ["M9", 177.160, 27.160],
    ["M9", 177.160, 33.160], ["M9", 177.160, 39.160], ["M9", 183.160, 27.160], ["M9", 183.160, 33.160],
    ["M9", 183.160, 39.160], ["M9", 189.160, 27.160], ["M9", 189.160, 33.160], ["M9", 189.160, 39.160],
    ["M9", 231.160, 177.160], ["M9", 231.160, 183.160], ["M9", 231.160, 189.160], ["M9", 237.160, 177.160],
    ["M9", 237.160, 183.160], ["M9", 237.160, 189.160], ["M9", 243.160, 177.160], ["M9", 243.160, 183.160],
    ["M9", 243.160, 189.160], ["M9", 231.160, 123.160], ["M9", 231.160, 129.160], ["M9", 231.160, 135.160],
    ["M9", 237.160, 123.160], ["M9", 237.160, 129.160], ["M9", 237.160, 135.160], ["M9", 243.160, 123.160],
    ["M9", 243.160, 129.160], ["M9", 243.160, 135.160], ["M9", 231.160, 75.160], ["M9", 231.160, 81.160],
    ["M9", 231.160, 87.160], ["M9", 237.160, 75.160], ["M9", 237.160, 81.160], ["M9", 237.160, 87.160],
    ["M9", 243.160, 75.160], ["M9", 243.160, 81.160], ["M9", 243.160, 87.160], ["M9", 231.160, 27.160],
    ["M9", 231.160, 33.160], ["M9", 231.160, 39.160], ["M9", 237.160, 27.160], ["M9", 237.160, 33.160],
    ["M9", 237.160, 39.160], ["M9", 243.160, 27.160], ["M9", 243.160, 33.160], ["M9", 243.160, 39.160],
    ["M9", 279.160, 177.160], ["M9", 279.160, 183.160], ["M9", 279.160, 189.160], ["M9", 285.160, 177.160],
    ["M9", 285.160, 183.160], ["M9", 285.160, 189.160], ["M9", 291.160, 177.160], ["M9", 291.160, 183.160],
    ["M9", 291.160, 189.160], ["M9", 279.160, 123.160], ["M9", 279.160, 129.160], ["M9", 279.160, 135.160],
    ["M9", 285.160, 123.160], ["M9", 285.160, 129.160], ["M9", 285.160, 135.160], ["M9", 291.160, 123.160],
    ["M9", 291.160, 129.160], ["M9", 291.160, 135.160], ["M9", 279.160, 75.160], ["M9", 279.160, 81.160],
    ["M9", 279.160, 87.160], ["M9", 285.160, 75.160], ["M9", 285.160, 81.160], ["M9", 285.160, 87.160],
    ["M9", 291.160, 75.160], ["M9", 291.160, 81.160], ["M9", 291.160, 87.160], ["M9", 279.160, 27.160],
    ["M9", 279.160, 33.160], ["M9", 279.160, 39.160], ["M9", 285.160, 27.160], ["M9", 285.160, 33.160],
    ["M9", 285.160, 39.160], ["M9", 291.160, 27.160], ["M9", 291.160, 33.160], ["M9", 291.160, 39.160],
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
needs = ["build/flow/3_place.def", "build/flow/scan_chains.json"]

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
build = "python3 tests/faults/shift_view_setup.py build/views/rrb_slow.lib"
command = "make views-check-only"
says = "FAIL  deq_tenant[0]"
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
