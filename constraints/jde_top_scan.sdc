# scan ports
# the tester drives and strobes the chains at the pins. they are timed on the port clocks of the mode,
# so the same budget must also fit one core_clk cycle.
top_budget input $core_ports 300 0 [get_ports scan_in*] pin
top_budget output $core_ports 300 0 [get_ports scan_out*] pin

# test controls
# both are static in every mode, and the flow leaves them free and times them as shift inputs
top_budget input [lindex $core_ports end] 2000 0 [get_ports {scan_en test_mode}] pin

# test_mode is set while the clocks are stopped and holds in every mode. the flow leaves it free, so
# that both clocks pass the muxes, and the clock gating checks that it gets at the muxes are void there
if {$sdc_mode eq "flow"} {
  set_false_path -from [get_ports test_mode]
}
