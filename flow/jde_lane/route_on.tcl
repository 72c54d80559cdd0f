source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_1.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# second round
# the router keeps the first round's wires and works on from their violations
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(ROUTE_ON_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args

# antennas
set antenna_round 0
while {[check_antennas] && $antenna_round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_round
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

if {![design_is_routed]} {
  error "the lane has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
