source $::env(JDE_ROOT)/flow/jde_top/memory_clocks.tcl
source $::env(JDE_ROOT)/flow/post_cts.tcl
