include = ["signoff/helmond_oce.limits.toml", "signoff/helmond_oce.bumps.toml"]
design = "designs/helmond_oce.json"

# the build folder, set by make
[vars]
build = "build"

[files]
synth = "$build/helmond_oce/synth.v"
odb = "$build/helmond_oce/final.odb"
gds = "$build/helmond_oce/final.gds"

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
lef = "$build/oce_lane/oce_lane.lef"
gds = "$build/oce_lane/final.gds"
lib = { slow = "$build/oce_lane/oce_lane_slow.lib", fast = "$build/oce_lane/oce_lane_fast.lib", typical = "$build/oce_lane/oce_lane_typical.lib" }
report = "$build/signoff/lane/report.json"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from a lane's shift group to the shared segment on scan_clk_0, transparent while scan_clk_0 is low"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats SEQ and NONSEQ alike, so only htrans[1] tells a transfer from IDLE or BUSY"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge", "u_bridge.core_linked", "u_bridge.core_up", "u_bridge.hclk_up", "u_bridge.request_flag", "u_bridge.u_core_up_sync.data_out", "u_bridge.u_hclk_up_sync.data_out"]
reason = "the bridge's request, acknowledge and link flags, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write", "u_bridge.held_wdata", "u_bridge.held_lane", "u_bridge.held_offset", "u_bridge.response_rdata", "u_bridge.held_error"]
reason = "held registers, loaded only while the other side cannot sample them and read after the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronizer of each lane and of the shared logic"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset port bypasses the synchronizers, and the tester changes it only while every clock is stopped"

[[crossing]]
scheme = "other"
from = ["g_lane[*].u_lane.scan_out"]
to = ["scan_lockup_*"]
reason = "scan path only: a lockup latch drives nothing but an SI pin, which scan_en leaves unselected outside shift"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, with lockup latches where a chain changes group; the RTL carries the scan ports with its chain ends tied low"

# signals stop at M7, the supply meshes reach M9
[routing]
top_supply_layer = "M9"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The bench's core reset run must fail on the RTL as released, without the handshake mend.
[[fault]]
patch = "tests/faults/reset_handshake_released.patch"
build = "make sources"
fails = "bench"
