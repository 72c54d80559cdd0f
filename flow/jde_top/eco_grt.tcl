source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# repair on the new global routes
# the first routing of the round, from the repairs on the extracted wires of run 10, read 687 ps of
# slew at SS and -77.9 ps of setup, since every net took a new global route. the flow's own repair
# on the global routes runs here in the same order, with the long-wire limit of flow/jde_top/post_grt.tcl.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# global routes
source $::env(FASTROUTE_TCL)
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
set route_args $::env(GLOBAL_ROUTE_ARGS)
append_env_var route_args ENABLE_RESISTANCE_AWARE -resistance_aware 0
global_route -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_grt_congestion.rpt {*}$route_args

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -global_routing
set ::timing_stage 6_0_eco_grt_before
source $::env(JDE_ROOT)/flow/report_timing.tcl

# slew, capacitance and long wires
repair_design -max_wire_length 100 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_grt_congestion_design.rpt

# setup and hold
# the hold margin is the round's, since the shift paths into the link FIFO's synchronizers read
# about 50 ps better on global routes than on the routed wires of run 10
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 12 -setup_margin 5 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_grt_congestion_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
set ::timing_stage 6_0_eco_grt_repaired
source $::env(JDE_ROOT)/flow/report_timing.tcl

global_connect
write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
