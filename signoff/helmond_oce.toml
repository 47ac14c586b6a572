include = "signoff/helmond_oce.limits.toml"
design = "designs/helmond_oce.json"

[files]
synth = "build/helmond_oce/synth.v"
odb = "build/helmond_oce/final.odb"
gds = "build/helmond_oce/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/helmond_oce/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/helmond_oce/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/helmond_oce/capture.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "oce_lane"
lef = "build/oce_lane/oce_lane.lef"
gds = "build/oce_lane/final.gds"
lib = { slow = "build/oce_lane/oce_lane_slow.lib", fast = "build/oce_lane/oce_lane_fast.lib", typical = "build/oce_lane/oce_lane_typical.lib" }

# hresetn is released synchronously to hclk and forces hreadyout high through a gate, so its
# budget leaves room for that path inside one hclk period
[[timing.port]]
name = ["hresetn"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.8]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, with lockup latches where a chain changes group; the RTL carries the scan ports with its chain ends tied low"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
