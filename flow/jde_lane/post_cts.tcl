set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set ::tree_constraints_read 1
estimate_parasitics -placement
source $::env(JDE_ROOT)/flow/jde_lane/scan_clock_balance.tcl
source $::env(JDE_ROOT)/flow/jde_lane/port_clock_balance.tcl
global_connect
source $::env(JDE_ROOT)/flow/post_cts.tcl
