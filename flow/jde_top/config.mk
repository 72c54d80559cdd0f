export JDE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = jde_top
export DESIGN_NICKNAME = jde_top

# sources; the lanes are hardened blocks
export RTL_DIR ?= $(JDE_ROOT)/rtl
export VERILOG_FILES = $(RTL_DIR)/jde_pkg.sv \
  $(filter-out %/jde_pkg.sv %/jde_lane.sv $(RTL_DIR)/lane_%,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(JDE_ROOT)/constraints/jde_top_flow.sdc
export LEVEL_SDC = $(SDC_FILE)

# blocks and memories
# synthesis takes the lane from its slow view, which stands in for its RTL
export LANE_VIEW_DIR = $(JDE_ROOT)/build/jde_lane/results/asap7/jde_lane/views
export MACRO_COPIES = $(JDE_ROOT)/build/jde_top/macros
export ADDITIONAL_LEFS = $(LANE_VIEW_DIR)/jde_lane.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(MACRO_COPIES)/jde_lane_slow.lib $(MACRO_COPIES)/fakeregfile_32x46_slow.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(JDE_ROOT)/flow/synth_memories.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_COPIES)/jde_lane_slow.lib $(MACRO_COPIES)/fakeregfile_32x46_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_COPIES)/jde_lane_fast.lib $(MACRO_COPIES)/fakeregfile_32x46_fast.lib

# floorplan
# the west strip keeps 3.24 um of rows beside the lane halos for the 648 adc port buffers
export WEST_STRIP = 4.32
export LANE_CHANNEL = 3.24
# the column carries every lane's bin-path and record wires north and south past the memories, and
# at 50.22 um global routing spilled over the lanes with thousands of full cells
export TOP_COLUMN = 110.16
export NORTH_STRIP = 19.98
export PRE_FLOORPLAN_TCL = $(JDE_ROOT)/flow/jde_top/floorplan.tcl
export FOOTPRINT_TCL = $(JDE_ROOT)/flow/jde_top/placement.tcl
export POST_MACRO_PLACE_TCL = $(JDE_ROOT)/flow/jde_top/lane_column.tcl
export PDN_TCL = $(JDE_ROOT)/flow/jde_top/pdn.tcl
export POST_PDN_TCL = $(JDE_ROOT)/flow/check_supplies.tcl
# the lane channels keep no rows, so they carry wires only and need no supply rails
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.62
# before placement scan_en is one unbuffered net to every clock gate and scan register, so timing
# repair at the floorplan cannot converge. synthesis buffers are removed there instead, and placement
# buffers the nets again.
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_TCL = $(JDE_ROOT)/flow/jde_top/post_global_place.tcl
# the top's cells fill about 40% of its rows, and a low target spreads them over the column
export PLACE_DENSITY = 0.50
export POST_DETAIL_PLACE_TCL = $(JDE_ROOT)/flow/jde_top/post_place.tcl
# repair keeps 20% below the slew and capacitance limits, since the routed top read 129 pins over
# the slew limit at SS where repair on the global routes had met it
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# repair works on the worst tenth of the failing endpoints, which keeps each repair within minutes
export TNS_END_PERCENT = 10

# clock tree
export PRE_CTS_TCL = $(JDE_ROOT)/flow/jde_top/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(JDE_ROOT)/flow/jde_top/post_cts.tcl
# flat timing reads hold at the lane boundary a few ps worse than the views do, and the routed top
# read less hold slack at FF on the bank scan inputs than the last repair had left. a margin of 20 ps
# took 13,380 hold buffers at the clock tree, near the top's hold-buffer area limit.
# the routed top of run 9 still missed hold by 5.9 ps at FF with 10 ps, and its hold buffers
# took 6.06% of the top's cell area against 10%.
export HOLD_SLACK_MARGIN = 15

# routing
# repair runs again on the global routes, which buffer the long nets that the lane feeds and the
# grants to the outer lanes leave after the clock tree
export SKIP_INCREMENTAL_REPAIR = 0
# global routing weighs each layer's resistance, so that long nets such as the grants to the outer
# lanes go up to M6 and M7 rather than staying on M2 and M3 at three times the resistance per um
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL = $(JDE_ROOT)/flow/jde_top/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(JDE_ROOT)/flow/jde_top/post_grt.tcl
export SKIP_REPORT_METRICS = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export GDS_ALLOW_EMPTY = fakeregfile.*
# the lanes' layout is the GDS that goes with their views
export ADDITIONAL_GDS = $(LANE_VIEW_DIR)/jde_lane.gds

# views
# the hand-off views are written one corner a session, the typical one included
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_COPIES)/jde_lane_typical.lib $(MACRO_COPIES)/fakeregfile_32x46_typical.lib
