# scan ports
# chains enter and leave through the top like the other east ports, so they have the same budgets
lane_input_budget $core_ports 250 -15 [get_ports scan_in*]
lane_output_budget $core_ports 300 -30 [get_ports scan_out*]

# test controls
# both are static in every mode, and the flow leaves them free and times them as shift inputs
set test_clocks [expr {$sdc_mode eq "flow" ? "scan_clk" : $core_ports}]
lane_input_budget $test_clocks 250 -15 [get_ports {scan_en test_mode}]

# test_mode is set while the clocks are stopped and holds in every mode. the flow leaves it free, so
# that both clocks pass the muxes, and the clock gating checks that it gets at the muxes are void there
if {$sdc_mode eq "flow"} {
  set_false_path -from [get_ports test_mode]
}
