# the flow leaves test_mode and scan_en free, so shift paths through the clock gates get hold repair
source $::env(JDE_ROOT)/constraints/jde_top.sdc
source $::env(JDE_ROOT)/constraints/jde_top_scan.sdc

# the lanes' timing views give their input pins no slew limit, so the flow holds every pin to the
# cells' own 320 ps: in routed run 9 a grant reached lane 7's pin with 681 ps of slew
set_max_transition 320 [current_design]
