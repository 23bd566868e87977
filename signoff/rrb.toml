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
reason = "held by cfg while the synchronized acknowledge is high"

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
    ["M9", 27.160, 147.160], ["M9", 27.160, 153.160], ["M9", 27.160, 159.160], ["M9", 33.160, 147.160],
    ["M9", 33.160, 153.160], ["M9", 33.160, 159.160], ["M9", 39.160, 147.160], ["M9", 39.160, 153.160],
    ["M9", 39.160, 159.160], ["M9", 27.160, 105.160], ["M9", 27.160, 111.160], ["M9", 27.160, 99.160],
    ["M9", 33.160, 105.160], ["M9", 33.160, 111.160], ["M9", 33.160, 99.160], ["M9", 39.160, 105.160],
    ["M9", 39.160, 111.160], ["M9", 39.160, 99.160], ["M9", 27.160, 51.160], ["M9", 27.160, 57.160],
    ["M9", 27.160, 63.160], ["M9", 33.160, 51.160], ["M9", 33.160, 57.160], ["M9", 33.160, 63.160],
    ["M9", 39.160, 51.160], ["M9", 39.160, 57.160], ["M9", 39.160, 63.160], ["M9", 27.160, 3.160],
    ["M9", 27.160, 9.160], ["M9", 33.160, 3.160], ["M9", 33.160, 9.160], ["M9", 39.160, 3.160],
    ["M9", 39.160, 9.160], ["M9", 81.160, 147.160], ["M9", 81.160, 153.160], ["M9", 81.160, 159.160],
    ["M9", 87.160, 147.160], ["M9", 87.160, 153.160], ["M9", 87.160, 159.160], ["M9", 93.160, 147.160],
    ["M9", 93.160, 153.160], ["M9", 93.160, 159.160], ["M9", 81.160, 105.160], ["M9", 81.160, 111.160],
    ["M9", 81.160, 99.160], ["M9", 87.160, 105.160], ["M9", 87.160, 111.160], ["M9", 87.160, 99.160],
    ["M9", 93.160, 105.160], ["M9", 93.160, 111.160], ["M9", 93.160, 99.160], ["M9", 81.160, 51.160],
    ["M9", 81.160, 57.160], ["M9", 81.160, 63.160], ["M9", 87.160, 51.160], ["M9", 87.160, 57.160],
    ["M9", 87.160, 63.160], ["M9", 93.160, 51.160], ["M9", 93.160, 57.160], ["M9", 93.160, 63.160],
    ["M9", 81.160, 3.160], ["M9", 81.160, 9.160], ["M9", 87.160, 3.160], ["M9", 87.160, 9.160],
    ["M9", 93.160, 3.160], ["M9", 93.160, 9.160], ["M9", 129.160, 147.160], ["M9", 129.160, 153.160],
    ["M9", 129.160, 159.160], ["M9", 135.160, 147.160], ["M9", 135.160, 153.160], ["M9", 135.160, 159.160],
    ["M9", 141.160, 147.160], ["M9", 141.160, 153.160], ["M9", 141.160, 159.160], ["M9", 129.160, 105.160],
    ["M9", 129.160, 111.160], ["M9", 129.160, 99.160], ["M9", 135.160, 105.160], ["M9", 135.160, 111.160],
    ["M9", 135.160, 99.160], ["M9", 141.160, 105.160], ["M9", 141.160, 111.160], ["M9", 141.160, 99.160],
    ["M9", 129.160, 51.160], ["M9", 129.160, 57.160], ["M9", 129.160, 63.160], ["M9", 135.160, 51.160],
    ["M9", 135.160, 57.160], ["M9", 135.160, 63.160], ["M9", 141.160, 51.160], ["M9", 141.160, 57.160],
    ["M9", 141.160, 63.160], ["M9", 129.160, 3.160], ["M9", 129.160, 9.160], ["M9", 135.160, 3.160],
    ["M9", 135.160, 9.160], ["M9", 141.160, 3.160], ["M9", 141.160, 9.160], ["M9", 177.160, 147.160],
    ["M9", 177.160, 153.160], ["M9", 177.160, 159.160], ["M9", 183.160, 147.160], ["M9", 183.160, 153.160],
    ["M9", 183.160, 159.160], ["M9", 189.160, 147.160], ["M9", 189.160, 153.160], ["M9", 189.160, 159.160],
    ["M9", 177.160, 105.160], ["M9", 177.160, 111.160], ["M9", 177.160, 99.160], ["M9", 183.160, 105.160],
    ["M9", 183.160, 111.160], ["M9", 183.160, 99.160], ["M9", 189.160, 105.160], ["M9", 189.160, 111.160],
    ["M9", 189.160, 99.160], ["M9", 177.160, 51.160], ["M9", 177.160, 57.160], ["M9", 177.160, 63.160],
    ["M9", 183.160, 51.160], ["M9", 183.160, 57.160], ["M9", 183.160, 63.160], ["M9", 189.160, 51.160],
    ["M9", 189.160, 57.160], ["M9", 189.160, 63.160], ["M9", 177.160, 3.160], ["M9", 177.160, 9.160],
    ["M9", 183.160, 3.160], ["M9", 183.160, 9.160], ["M9", 189.160, 3.160], ["M9", 189.160, 9.160],
    ["M9", 231.160, 147.160], ["M9", 231.160, 153.160], ["M9", 231.160, 159.160], ["M9", 237.160, 147.160],
    ["M9", 237.160, 153.160], ["M9", 237.160, 159.160], ["M9", 243.160, 147.160], ["M9", 243.160, 153.160],
    ["M9", 243.160, 159.160], ["M9", 231.160, 105.160], ["M9", 231.160, 111.160], ["M9", 231.160, 99.160],
    ["M9", 237.160, 105.160], ["M9", 237.160, 111.160], ["M9", 237.160, 99.160], ["M9", 243.160, 105.160],
    ["M9", 243.160, 111.160], ["M9", 243.160, 99.160], ["M9", 231.160, 51.160], ["M9", 231.160, 57.160],
    ["M9", 231.160, 63.160], ["M9", 237.160, 51.160], ["M9", 237.160, 57.160], ["M9", 237.160, 63.160],
    ["M9", 243.160, 51.160], ["M9", 243.160, 57.160], ["M9", 243.160, 63.160], ["M9", 231.160, 3.160],
    ["M9", 231.160, 9.160], ["M9", 237.160, 3.160], ["M9", 237.160, 9.160], ["M9", 243.160, 3.160],
    ["M9", 243.160, 9.160], ["M9", 279.160, 147.160], ["M9", 279.160, 153.160], ["M9", 279.160, 159.160],
    ["M9", 285.160, 147.160], ["M9", 285.160, 153.160], ["M9", 285.160, 159.160], ["M9", 291.160, 147.160],
    ["M9", 291.160, 153.160], ["M9", 291.160, 159.160], ["M9", 279.160, 105.160], ["M9", 279.160, 111.160],
    ["M9", 279.160, 99.160], ["M9", 285.160, 105.160], ["M9", 285.160, 111.160], ["M9", 285.160, 99.160],
    ["M9", 291.160, 105.160], ["M9", 291.160, 111.160], ["M9", 291.160, 99.160], ["M9", 279.160, 51.160],
    ["M9", 279.160, 57.160], ["M9", 279.160, 63.160], ["M9", 285.160, 51.160], ["M9", 285.160, 57.160],
    ["M9", 285.160, 63.160], ["M9", 291.160, 51.160], ["M9", 291.160, 57.160], ["M9", 291.160, 63.160],
    ["M9", 279.160, 3.160], ["M9", 279.160, 9.160], ["M9", 285.160, 3.160], ["M9", 285.160, 9.160],
    ["M9", 291.160, 3.160], ["M9", 291.160, 9.160],
]
# feed points end
