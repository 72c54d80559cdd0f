# the flow leaves test_mode and scan_en free, so shift paths through the clock gates get hold repair
source $::env(JDE_ROOT)/constraints/jde_top.sdc
source $::env(JDE_ROOT)/constraints/jde_top_scan.sdc
