export JDE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = jde_lane
export DESIGN_NICKNAME = jde_lane

# sources
export RTL_DIR ?= $(JDE_ROOT)/rtl
export VERILOG_FILES = $(RTL_DIR)/jde_pkg.sv \
                       $(RTL_DIR)/clock_gate.sv \
                       $(RTL_DIR)/clock_mux.sv \
                       $(RTL_DIR)/reset_sync.sv \
                       $(RTL_DIR)/sync_cell.sv \
                       $(sort $(wildcard $(RTL_DIR)/lane_*.sv)) \
                       $(RTL_DIR)/jde_lane.sv
export SDC_FILE = $(JDE_ROOT)/constraints/jde_lane_flow.sdc
export LEVEL_SDC = $(SDC_FILE)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
# 200 rows, 240.354 um wide: the lane started at 58% (160 and then 190 rows), where the queue's wires
# did not route: at 160 rows global routing overflowed, at 190 rows detailed routing kept 38,937
# violations after two passes, and at 200 rows and 52% still 5,133 after eight (runs/lane_height.rst).
# the outline of that lane (6,620 um2 of cells at 52%) is kept, since the top's floorplan and bump
# sites were made for it: eight such lanes, eight 3.24 um channels, a 20 um north strip and a 110 um
# top column make a die 1.34 times as tall as it is wide. the queue that reads its second record's
# age through the pop's port (runs/queue_age.rst) has less cell area, so the lane is now at about 49%
export LANE_HEIGHT = 54.0
export LANE_WIDTH = 240.354
export LANE_UTILIZATION = 49
export PRE_FLOORPLAN_TCL = $(JDE_ROOT)/flow/jde_lane/floorplan.tcl
export FOOTPRINT_TCL = $(JDE_ROOT)/flow/jde_lane/footprint.tcl
export PDN_TCL = $(JDE_ROOT)/flow/jde_lane/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_TCL = $(JDE_ROOT)/flow/scan_stitch.tcl
# the target density keeps about the ratio to the utilization that the 58% lane had (0.66)
export PLACE_DENSITY = 0.56
export POST_DETAIL_PLACE_TCL = $(JDE_ROOT)/flow/post_place.tcl
# a free site on each side of the many-input gates, which crowded the queue's selection logic
# (flow/jde_lane/padding.tcl); the clock-tree and global-routing steps legalize with it too
export PADDING_TCL = $(JDE_ROOT)/flow/jde_lane/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(PADDING_TCL)
# the sixteen-pass routed lane broke the 320 ps slew limit at 278 pins at SS in sign-off, up to
# 421 ps, where the flow had found 12 on the global routes: its repairs buffer to four fifths of
# the slew and capacitance limits
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree
export PRE_CTS_TCL = $(JDE_ROOT)/flow/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(JDE_ROOT)/flow/jde_lane/post_cts.tcl
# port registers more than 35 ps ahead of their mean clock arrival get a delaying buffer
# (flow/jde_lane/port_clock_balance.tcl), against sign-off's 50 ps
export PORT_CLOCK_LEAD = 35
# flat timing reads hold inside a lane a few ps worse than the lane alone, and the sixteen-pass
# lane's sign-off read 6.6 ps less hold at FF than the flow's repair on the global routes
export HOLD_SLACK_MARGIN = 10
# setup on the global routes was +0.080 ps and -54.3 ps in sign-off of the routed lane, so the
# repairs after the tree and on the global routes aim 40 ps above zero
export SETUP_SLACK_MARGIN = 40
# repair works on the worst fifth of the failing endpoints, which keeps each repair within minutes
export TNS_END_PERCENT = 20

# routing
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_ROUTE_TCL = $(JDE_ROOT)/flow/jde_lane/pre_grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# detailed routing
# a run of the router that is stopped keeps nothing. the router reroutes none of the wires that it
# reads from a database, so a later run on this one cannot take up the first run's schedule, whose
# later passes weigh violations more: on the lane's first four passes, a second run that rerouted the
# nets in violation left 1,672 of 1,935 after four more passes (runs/lane_route.rst). the one run
# therefore goes to the router's iteration 15, its sixteenth pass.
export DETAILED_ROUTE_END_ITERATION = 15
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# second round
# the second round can route again the nets that the first round's last report names, among the
# first round's other wires (flow/jde_lane/route_on.tcl), for ROUTE_ON_END_ITERATION + 1 passes,
# and then repairs antennas. on the lane of the sixteen passes it turned the 4 violations that the
# sign-off routing check finds into 17, and its 2 shorts into 4 (runs/lane_route.rst), so it routes
# no net (ROUTE_ON_ROUNDS = 0) and the stage keeps the first round's wires.
export ROUTE_ON_END_ITERATION = 4
export ROUTE_ON_ROUNDS = 0

# views
# the top's sign-off times hold at the typical corner too, so the lane gets a typical view as well
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
