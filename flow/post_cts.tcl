# port budgets follow the built tree, so the constraints are read again before repair
# a second reading in one session would fail on the ports that already count from a reference pin
if {![info exists ::tree_constraints_read]} {
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC)
}
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

set ::timing_stage 4_cts
estimate_parasitics -placement
source $::env(JDE_ROOT)/flow/report_timing.tcl
