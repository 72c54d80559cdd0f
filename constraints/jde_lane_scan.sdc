# scan ports
# chains enter and leave through the top like the other east ports, so they have the same budgets.
# they carry scan data alone, so the flow times them on scan_clk only.
set scan_clocks [expr {$sdc_mode eq "flow" ? "scan_clk" : $core_ports}]
lane_input_budget $scan_clocks 250 -15 [get_ports scan_in*]
lane_output_budget $scan_clocks 300 -30 [get_ports scan_out*]

# test controls
# both are static in every mode, and the flow leaves them free and times them as shift inputs
set test_clocks [expr {$sdc_mode eq "flow" ? "scan_clk" : $core_ports}]
lane_input_budget $test_clocks 250 -15 [get_ports {scan_en test_mode}]

# test_mode is set while the clocks are stopped and holds in every mode. the flow leaves it free, so
# that both clocks pass the muxes, and the clock gating checks that it gets at the muxes are void there
if {$sdc_mode eq "flow"} {
  set_false_path -from [get_ports test_mode]
}

# lockup latches
# a lockup latch holds scan data only. in functional mode its clock is adc_clk and the register it
# feeds captures its functional input, because scan_en is low. the flow leaves scan_en free, so it
# would time the latch against core_clk across the 750 ps adc latency. the latches exist once the
# chains are stitched after global placement.
set lockup_outputs [get_pins -quiet scan_chain_*_lockup_*/Q]
if {$sdc_mode eq "flow" && [llength $lockup_outputs]} {
  set_false_path -from [get_clocks adc_clk] -through $lockup_outputs
}

# scan data in functional mode
# functional mode holds scan_en low, so no register takes its scan input. the library keeps the
# checks at the scan inputs all the same, and from the scan ports and through the lockup latches
# they would time scan data across clocks that only shift ever uses. these paths keep a bound of
# one core_clk cycle without a hold check.
if {$sdc_mode eq "func"} {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  if {[llength $lockup_outputs]} {
    set_max_delay 1000 -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
  }
}
