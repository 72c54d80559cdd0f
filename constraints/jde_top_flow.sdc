# the flow leaves test_mode and scan_en free, so shift paths through the clock gates get hold repair
source $::env(JDE_ROOT)/constraints/jde_top.sdc
source $::env(JDE_ROOT)/constraints/jde_top_scan.sdc

# the lanes' timing views give their input pins no slew limit, so the flow holds every pin to the
# cells' own 320 ps: in routed run 9 a grant reached lane 7's pin with 681 ps of slew
set_max_transition 320 [current_design]

# the lanes' timing views lump each path from an input pin to its register into a setup check,
# which the on-chip variation derate does not reach (write_timing_model leaves it out). on lane 7's
# worst grant path flat timing read about 50 ps more than the view (runs/top_eco.rst), so the flow
# times the setup checks at the lanes' inputs with 45 ps more than the clock's 30 ps. a clock
# uncertainty on a pin replaces the clock's own there, and this one holds for setup only.
set lane_clock_pins [get_pins -quiet u_lane_*/core_clk]
if {[llength $lane_clock_pins] != 8} {
  error "the lane margin needs the eight lanes' core_clk pins, found [llength $lane_clock_pins]"
}
set_clock_uncertainty -setup 75 $lane_clock_pins
