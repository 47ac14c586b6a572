# The derivative's lane is the two-lane block's lane with the settings below.
include $(dir $(lastword $(MAKEFILE_LIST)))../oce_lane/config.mk

export DESIGN_NICKNAME = oce_lane_3l
export SDC_FILE = $(OCE_ROOT)/constraints/oce_lane_3l/flow.sdc
export LANE_SDC = $(OCE_ROOT)/constraints/oce_lane_3l/flow.sdc

# floorplan
# The lane strip of the derivative's top, 2470 sites by 218 rows. Rows stop one row short of
# the south and north edges, as in the two-lane block.
export DIE_AREA = 0 0 133.38 58.86
export CORE_AREA = 0 0.27 133.38 58.59
# The whole lane shifts as one group here, about 1.2 times the current of the two-lane block's
# core_clk group, whose drop at 1.25 times the shift workload was 0.528% against the lane's 0.5%
# share, in local spots where cells reach the grid through the M2 to M5 via stacks. The M5
# straps come at half the pitch, which doubles those stacks.
export LANE_M5_PITCH = 1.35

# placement
# Both clock pins shift on the lane's own clock, so the lane has 8 chains of all its flops, and
# each chain enters through a buffer at its scan_in pin, like every other port.
export SCAN_CHAIN_GROUPS = core_clk,array_clk 8
export SCAN_IN_BUFFERS = 1
# every port buffer beside its pin, so that the timing view shows no wire behind a pin
export PORT_BUFFERS_AT_PINS = 1

# clock tree
# The tree has 185 ps at SS, against the two-lane block's 210 ps, because the far lane's trunk is
# longer.
# Repair after the tree and after global routing aims at 25 ps of setup slack, not 0, since the
# lane's target is +15 ps at sign-off. In run lane3l-2 the repair after the tree left +34.7 ps on
# placement estimates, global routing took 33 ps of it, and the repair there did nothing at
# +1.6 ps, which sign-off read as +3.1 ps.
export SETUP_SLACK_MARGIN = 25
# Hold repair aims as in the two-lane block. The paths between the two clock pins, which flat
# timing reads worse than the lane alone, take their extra margin from the flow SDC.
export HOLD_SLACK_MARGIN = 14.2
