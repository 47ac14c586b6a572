include = "signoff/oce_lane.limits.toml"
design = "designs/oce_lane.json"

[files]
synth = "build/oce_lane/synth.v"
odb = "build/oce_lane/final.odb"
gds = "build/oce_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oce_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oce_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/oce_lane/capture.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL carries the scan ports with scan_out tied low"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
