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
# Placeholder: the feed points are the M9 straps under the VDD and VSS bumps (50 um pitch), as the
# power grid step writes them for the outline of its last run. They must be renewed with the outline.
sources.VDD = [
    ["M9", 24.160, 178.400], ["M9", 18.160, 178.400], ["M9", 12.160, 178.400], ["M9", 24.160, 128.400],
    ["M9", 18.160, 128.400], ["M9", 12.160, 128.400], ["M9", 24.160, 78.400], ["M9", 18.160, 78.400],
    ["M9", 12.160, 78.400], ["M9", 24.160, 28.400], ["M9", 18.160, 28.400], ["M9", 12.160, 28.400],
    ["M9", 78.160, 178.400], ["M9", 72.160, 178.400], ["M9", 66.160, 178.400], ["M9", 78.160, 128.400],
    ["M9", 72.160, 128.400], ["M9", 66.160, 128.400], ["M9", 78.160, 78.400], ["M9", 72.160, 78.400],
    ["M9", 66.160, 78.400], ["M9", 78.160, 28.400], ["M9", 72.160, 28.400], ["M9", 66.160, 28.400],
    ["M9", 126.160, 178.400], ["M9", 120.160, 178.400], ["M9", 114.160, 178.400], ["M9", 126.160, 128.400],
    ["M9", 120.160, 128.400], ["M9", 114.160, 128.400], ["M9", 126.160, 78.400], ["M9", 120.160, 78.400],
    ["M9", 114.160, 78.400], ["M9", 126.160, 28.400], ["M9", 120.160, 28.400], ["M9", 114.160, 28.400],
    ["M9", 174.160, 178.400], ["M9", 168.160, 178.400], ["M9", 162.160, 178.400], ["M9", 174.160, 128.400],
    ["M9", 168.160, 128.400], ["M9", 162.160, 128.400], ["M9", 174.160, 78.400], ["M9", 168.160, 78.400],
    ["M9", 162.160, 78.400], ["M9", 174.160, 28.400], ["M9", 168.160, 28.400], ["M9", 162.160, 28.400],
    ["M9", 228.160, 178.400], ["M9", 222.160, 178.400], ["M9", 216.160, 178.400], ["M9", 228.160, 128.400],
    ["M9", 222.160, 128.400], ["M9", 216.160, 128.400], ["M9", 228.160, 78.400], ["M9", 222.160, 78.400],
    ["M9", 216.160, 78.400], ["M9", 228.160, 28.400], ["M9", 222.160, 28.400], ["M9", 216.160, 28.400],
    ["M9", 276.160, 178.400], ["M9", 270.160, 178.400], ["M9", 264.160, 178.400], ["M9", 276.160, 128.400],
    ["M9", 270.160, 128.400], ["M9", 264.160, 128.400], ["M9", 276.160, 78.400], ["M9", 270.160, 78.400],
    ["M9", 264.160, 78.400], ["M9", 276.160, 28.400], ["M9", 270.160, 28.400], ["M9", 264.160, 28.400],
]
sources.VSS = [
    ["M9", 51.160, 153.400], ["M9", 45.160, 153.400], ["M9", 39.160, 153.400], ["M9", 51.160, 103.400],
    ["M9", 45.160, 103.400], ["M9", 39.160, 103.400], ["M9", 51.160, 53.400], ["M9", 45.160, 53.400],
    ["M9", 39.160, 53.400], ["M9", 51.160, 3.400], ["M9", 45.160, 3.400], ["M9", 39.160, 3.400],
    ["M9", 99.160, 153.400], ["M9", 93.160, 153.400], ["M9", 87.160, 153.400], ["M9", 99.160, 103.400],
    ["M9", 93.160, 103.400], ["M9", 87.160, 103.400], ["M9", 99.160, 53.400], ["M9", 93.160, 53.400],
    ["M9", 87.160, 53.400], ["M9", 99.160, 3.400], ["M9", 93.160, 3.400], ["M9", 87.160, 3.400],
    ["M9", 153.160, 153.400], ["M9", 147.160, 153.400], ["M9", 141.160, 153.400], ["M9", 153.160, 103.400],
    ["M9", 147.160, 103.400], ["M9", 141.160, 103.400], ["M9", 153.160, 53.400], ["M9", 147.160, 53.400],
    ["M9", 141.160, 53.400], ["M9", 153.160, 3.400], ["M9", 147.160, 3.400], ["M9", 141.160, 3.400],
    ["M9", 201.160, 153.400], ["M9", 195.160, 153.400], ["M9", 189.160, 153.400], ["M9", 201.160, 103.400],
    ["M9", 195.160, 103.400], ["M9", 189.160, 103.400], ["M9", 201.160, 53.400], ["M9", 195.160, 53.400],
    ["M9", 189.160, 53.400], ["M9", 201.160, 3.400], ["M9", 195.160, 3.400], ["M9", 189.160, 3.400],
    ["M9", 249.160, 153.400], ["M9", 243.160, 153.400], ["M9", 237.160, 153.400], ["M9", 249.160, 103.400],
    ["M9", 243.160, 103.400], ["M9", 237.160, 103.400], ["M9", 249.160, 53.400], ["M9", 243.160, 53.400],
    ["M9", 237.160, 53.400], ["M9", 249.160, 3.400], ["M9", 243.160, 3.400], ["M9", 237.160, 3.400],
]
