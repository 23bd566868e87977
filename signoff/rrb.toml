include = "signoff/rrb.limits.toml"
design = "design.json"

related_clocks = [["clk", "ring_clk"]]

[vars]
lanes = "2"

[files]
synth = "build/synth/lanes$lanes/rrb.v"
def = "build/flow/5_route.def"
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

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode"]
reason = "test mode is set through the tap before a test and held through it"

[power]
mode = "func"
# The feed points are the M9 straps under the VDD and VSS bumps (50 um pitch) of the power grid step.
# feed points begin: written by scripts/power_sources.py from the power grid step
sources.VDD = [
    ["M9", 12.160, 174.160], ["M9", 12.160, 180.160], ["M9", 12.160, 186.160], ["M9", 18.160, 174.160],
    ["M9", 18.160, 180.160], ["M9", 18.160, 186.160], ["M9", 24.160, 174.160], ["M9", 24.160, 180.160],
    ["M9", 24.160, 186.160], ["M9", 12.160, 126.160], ["M9", 12.160, 132.160], ["M9", 12.160, 138.160],
    ["M9", 18.160, 126.160], ["M9", 18.160, 132.160], ["M9", 18.160, 138.160], ["M9", 24.160, 126.160],
    ["M9", 24.160, 132.160], ["M9", 24.160, 138.160], ["M9", 12.160, 72.160], ["M9", 12.160, 78.160],
    ["M9", 12.160, 84.160], ["M9", 18.160, 72.160], ["M9", 18.160, 78.160], ["M9", 18.160, 84.160],
    ["M9", 24.160, 72.160], ["M9", 24.160, 78.160], ["M9", 24.160, 84.160], ["M9", 12.160, 24.160],
    ["M9", 12.160, 30.160], ["M9", 12.160, 36.160], ["M9", 18.160, 24.160], ["M9", 18.160, 30.160],
    ["M9", 18.160, 36.160], ["M9", 24.160, 24.160], ["M9", 24.160, 30.160], ["M9", 24.160, 36.160],
    ["M9", 66.160, 174.160], ["M9", 66.160, 180.160], ["M9", 66.160, 186.160], ["M9", 72.160, 174.160],
    ["M9", 72.160, 180.160], ["M9", 72.160, 186.160], ["M9", 78.160, 174.160], ["M9", 78.160, 180.160],
    ["M9", 78.160, 186.160], ["M9", 66.160, 126.160], ["M9", 66.160, 132.160], ["M9", 66.160, 138.160],
    ["M9", 72.160, 126.160], ["M9", 72.160, 132.160], ["M9", 72.160, 138.160], ["M9", 78.160, 126.160],
    ["M9", 78.160, 132.160], ["M9", 78.160, 138.160], ["M9", 66.160, 72.160], ["M9", 66.160, 78.160],
    ["M9", 66.160, 84.160], ["M9", 72.160, 72.160], ["M9", 72.160, 78.160], ["M9", 72.160, 84.160],
    ["M9", 78.160, 72.160], ["M9", 78.160, 78.160], ["M9", 78.160, 84.160], ["M9", 66.160, 24.160],
    ["M9", 66.160, 30.160], ["M9", 66.160, 36.160], ["M9", 72.160, 24.160], ["M9", 72.160, 30.160],
    ["M9", 72.160, 36.160], ["M9", 78.160, 24.160], ["M9", 78.160, 30.160], ["M9", 78.160, 36.160],
    ["M9", 114.160, 174.160], ["M9", 114.160, 180.160], ["M9", 114.160, 186.160], ["M9", 120.160, 174.160],
    ["M9", 120.160, 180.160], ["M9", 120.160, 186.160], ["M9", 126.160, 174.160], ["M9", 126.160, 180.160],
    ["M9", 126.160, 186.160], ["M9", 114.160, 126.160], ["M9", 114.160, 132.160], ["M9", 114.160, 138.160],
    ["M9", 120.160, 126.160], ["M9", 120.160, 132.160], ["M9", 120.160, 138.160], ["M9", 126.160, 126.160],
    ["M9", 126.160, 132.160], ["M9", 126.160, 138.160], ["M9", 114.160, 72.160], ["M9", 114.160, 78.160],
    ["M9", 114.160, 84.160], ["M9", 120.160, 72.160], ["M9", 120.160, 78.160], ["M9", 120.160, 84.160],
    ["M9", 126.160, 72.160], ["M9", 126.160, 78.160], ["M9", 126.160, 84.160], ["M9", 114.160, 24.160],
    ["M9", 114.160, 30.160], ["M9", 114.160, 36.160], ["M9", 120.160, 24.160], ["M9", 120.160, 30.160],
    ["M9", 120.160, 36.160], ["M9", 126.160, 24.160], ["M9", 126.160, 30.160], ["M9", 126.160, 36.160],
    ["M9", 162.160, 174.160], ["M9", 162.160, 180.160], ["M9", 162.160, 186.160], ["M9", 168.160, 174.160],
    ["M9", 168.160, 180.160], ["M9", 168.160, 186.160], ["M9", 174.160, 174.160], ["M9", 174.160, 180.160],
    ["M9", 174.160, 186.160], ["M9", 162.160, 126.160], ["M9", 162.160, 132.160], ["M9", 162.160, 138.160],
    ["M9", 168.160, 126.160], ["M9", 168.160, 132.160], ["M9", 168.160, 138.160], ["M9", 174.160, 126.160],
    ["M9", 174.160, 132.160], ["M9", 174.160, 138.160], ["M9", 162.160, 72.160], ["M9", 162.160, 78.160],
    ["M9", 162.160, 84.160], ["M9", 168.160, 72.160], ["M9", 168.160, 78.160], ["M9", 168.160, 84.160],
    ["M9", 174.160, 72.160], ["M9", 174.160, 78.160], ["M9", 174.160, 84.160], ["M9", 162.160, 24.160],
    ["M9", 162.160, 30.160], ["M9", 162.160, 36.160], ["M9", 168.160, 24.160], ["M9", 168.160, 30.160],
    ["M9", 168.160, 36.160], ["M9", 174.160, 24.160], ["M9", 174.160, 30.160], ["M9", 174.160, 36.160],
    ["M9", 216.160, 174.160], ["M9", 216.160, 180.160], ["M9", 216.160, 186.160], ["M9", 222.160, 174.160],
    ["M9", 222.160, 180.160], ["M9", 222.160, 186.160], ["M9", 228.160, 174.160], ["M9", 228.160, 180.160],
    ["M9", 228.160, 186.160], ["M9", 216.160, 126.160], ["M9", 216.160, 132.160], ["M9", 216.160, 138.160],
    ["M9", 222.160, 126.160], ["M9", 222.160, 132.160], ["M9", 222.160, 138.160], ["M9", 228.160, 126.160],
    ["M9", 228.160, 132.160], ["M9", 228.160, 138.160], ["M9", 216.160, 72.160], ["M9", 216.160, 78.160],
    ["M9", 216.160, 84.160], ["M9", 222.160, 72.160], ["M9", 222.160, 78.160], ["M9", 222.160, 84.160],
    ["M9", 228.160, 72.160], ["M9", 228.160, 78.160], ["M9", 228.160, 84.160], ["M9", 216.160, 24.160],
    ["M9", 216.160, 30.160], ["M9", 216.160, 36.160], ["M9", 222.160, 24.160], ["M9", 222.160, 30.160],
    ["M9", 222.160, 36.160], ["M9", 228.160, 24.160], ["M9", 228.160, 30.160], ["M9", 228.160, 36.160],
    ["M9", 264.160, 174.160], ["M9", 264.160, 180.160], ["M9", 264.160, 186.160], ["M9", 270.160, 174.160],
    ["M9", 270.160, 180.160], ["M9", 270.160, 186.160], ["M9", 276.160, 174.160], ["M9", 276.160, 180.160],
    ["M9", 276.160, 186.160], ["M9", 264.160, 126.160], ["M9", 264.160, 132.160], ["M9", 264.160, 138.160],
    ["M9", 270.160, 126.160], ["M9", 270.160, 132.160], ["M9", 270.160, 138.160], ["M9", 276.160, 126.160],
    ["M9", 276.160, 132.160], ["M9", 276.160, 138.160], ["M9", 264.160, 72.160], ["M9", 264.160, 78.160],
    ["M9", 264.160, 84.160], ["M9", 270.160, 72.160], ["M9", 270.160, 78.160], ["M9", 270.160, 84.160],
    ["M9", 276.160, 72.160], ["M9", 276.160, 78.160], ["M9", 276.160, 84.160], ["M9", 264.160, 24.160],
    ["M9", 264.160, 30.160], ["M9", 264.160, 36.160], ["M9", 270.160, 24.160], ["M9", 270.160, 30.160],
    ["M9", 270.160, 36.160], ["M9", 276.160, 24.160], ["M9", 276.160, 30.160], ["M9", 276.160, 36.160],
]
sources.VSS = [
    ["M9", 39.160, 147.160], ["M9", 39.160, 153.160], ["M9", 39.160, 159.160], ["M9", 45.160, 147.160],
    ["M9", 45.160, 153.160], ["M9", 45.160, 159.160], ["M9", 51.160, 147.160], ["M9", 51.160, 153.160],
    ["M9", 51.160, 159.160], ["M9", 39.160, 105.160], ["M9", 39.160, 111.160], ["M9", 39.160, 99.160],
    ["M9", 45.160, 105.160], ["M9", 45.160, 111.160], ["M9", 45.160, 99.160], ["M9", 51.160, 105.160],
    ["M9", 51.160, 111.160], ["M9", 51.160, 99.160], ["M9", 39.160, 51.160], ["M9", 39.160, 57.160],
    ["M9", 39.160, 63.160], ["M9", 45.160, 51.160], ["M9", 45.160, 57.160], ["M9", 45.160, 63.160],
    ["M9", 51.160, 51.160], ["M9", 51.160, 57.160], ["M9", 51.160, 63.160], ["M9", 39.160, 3.160],
    ["M9", 39.160, 9.160], ["M9", 45.160, 3.160], ["M9", 45.160, 9.160], ["M9", 51.160, 3.160],
    ["M9", 51.160, 9.160], ["M9", 87.160, 147.160], ["M9", 87.160, 153.160], ["M9", 87.160, 159.160],
    ["M9", 93.160, 147.160], ["M9", 93.160, 153.160], ["M9", 93.160, 159.160], ["M9", 99.160, 147.160],
    ["M9", 99.160, 153.160], ["M9", 99.160, 159.160], ["M9", 87.160, 105.160], ["M9", 87.160, 111.160],
    ["M9", 87.160, 99.160], ["M9", 93.160, 105.160], ["M9", 93.160, 111.160], ["M9", 93.160, 99.160],
    ["M9", 99.160, 105.160], ["M9", 99.160, 111.160], ["M9", 99.160, 99.160], ["M9", 87.160, 51.160],
    ["M9", 87.160, 57.160], ["M9", 87.160, 63.160], ["M9", 93.160, 51.160], ["M9", 93.160, 57.160],
    ["M9", 93.160, 63.160], ["M9", 99.160, 51.160], ["M9", 99.160, 57.160], ["M9", 99.160, 63.160],
    ["M9", 87.160, 3.160], ["M9", 87.160, 9.160], ["M9", 93.160, 3.160], ["M9", 93.160, 9.160],
    ["M9", 99.160, 3.160], ["M9", 99.160, 9.160], ["M9", 141.160, 147.160], ["M9", 141.160, 153.160],
    ["M9", 141.160, 159.160], ["M9", 147.160, 147.160], ["M9", 147.160, 153.160], ["M9", 147.160, 159.160],
    ["M9", 153.160, 147.160], ["M9", 153.160, 153.160], ["M9", 153.160, 159.160], ["M9", 141.160, 105.160],
    ["M9", 141.160, 111.160], ["M9", 141.160, 99.160], ["M9", 147.160, 105.160], ["M9", 147.160, 111.160],
    ["M9", 147.160, 99.160], ["M9", 153.160, 105.160], ["M9", 153.160, 111.160], ["M9", 153.160, 99.160],
    ["M9", 141.160, 51.160], ["M9", 141.160, 57.160], ["M9", 141.160, 63.160], ["M9", 147.160, 51.160],
    ["M9", 147.160, 57.160], ["M9", 147.160, 63.160], ["M9", 153.160, 51.160], ["M9", 153.160, 57.160],
    ["M9", 153.160, 63.160], ["M9", 141.160, 3.160], ["M9", 141.160, 9.160], ["M9", 147.160, 3.160],
    ["M9", 147.160, 9.160], ["M9", 153.160, 3.160], ["M9", 153.160, 9.160], ["M9", 189.160, 147.160],
    ["M9", 189.160, 153.160], ["M9", 189.160, 159.160], ["M9", 195.160, 147.160], ["M9", 195.160, 153.160],
    ["M9", 195.160, 159.160], ["M9", 201.160, 147.160], ["M9", 201.160, 153.160], ["M9", 201.160, 159.160],
    ["M9", 189.160, 105.160], ["M9", 189.160, 111.160], ["M9", 189.160, 99.160], ["M9", 195.160, 105.160],
    ["M9", 195.160, 111.160], ["M9", 195.160, 99.160], ["M9", 201.160, 105.160], ["M9", 201.160, 111.160],
    ["M9", 201.160, 99.160], ["M9", 189.160, 51.160], ["M9", 189.160, 57.160], ["M9", 189.160, 63.160],
    ["M9", 195.160, 51.160], ["M9", 195.160, 57.160], ["M9", 195.160, 63.160], ["M9", 201.160, 51.160],
    ["M9", 201.160, 57.160], ["M9", 201.160, 63.160], ["M9", 189.160, 3.160], ["M9", 189.160, 9.160],
    ["M9", 195.160, 3.160], ["M9", 195.160, 9.160], ["M9", 201.160, 3.160], ["M9", 201.160, 9.160],
    ["M9", 237.160, 147.160], ["M9", 237.160, 153.160], ["M9", 237.160, 159.160], ["M9", 243.160, 147.160],
    ["M9", 243.160, 153.160], ["M9", 243.160, 159.160], ["M9", 249.160, 147.160], ["M9", 249.160, 153.160],
    ["M9", 249.160, 159.160], ["M9", 237.160, 105.160], ["M9", 237.160, 111.160], ["M9", 237.160, 99.160],
    ["M9", 243.160, 105.160], ["M9", 243.160, 111.160], ["M9", 243.160, 99.160], ["M9", 249.160, 105.160],
    ["M9", 249.160, 111.160], ["M9", 249.160, 99.160], ["M9", 237.160, 51.160], ["M9", 237.160, 57.160],
    ["M9", 237.160, 63.160], ["M9", 243.160, 51.160], ["M9", 243.160, 57.160], ["M9", 243.160, 63.160],
    ["M9", 249.160, 51.160], ["M9", 249.160, 57.160], ["M9", 249.160, 63.160], ["M9", 237.160, 3.160],
    ["M9", 237.160, 9.160], ["M9", 243.160, 3.160], ["M9", 243.160, 9.160], ["M9", 249.160, 3.160],
    ["M9", 249.160, 9.160],
]
# feed points end
