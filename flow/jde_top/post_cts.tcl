set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set ::tree_constraints_read 1
estimate_parasitics -placement
source $::env(JDE_ROOT)/flow/jde_top/lane_clocks.tcl
source $::env(JDE_ROOT)/flow/jde_top/lockup_clocks.tcl
source $::env(JDE_ROOT)/flow/jde_top/memory_clocks.tcl
source $::env(JDE_ROOT)/flow/post_cts.tcl
source $::env(JDE_ROOT)/flow/jde_top/lane_realign.tcl
