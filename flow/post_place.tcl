# setup repair on the placed netlist, ahead of the clock tree
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect

source $::env(JDE_ROOT)/flow/report_timing.tcl
