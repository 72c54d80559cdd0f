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

# functional clocks at scan inputs
# functional mode holds scan_en low, so no functional clock captures at a scan input. the flow leaves
# scan_en free and would otherwise add hold buffers on these paths for up to the 750 ps adc latency.
# synthesis reads these constraints before scan replacement has made the SI pins, and scan replacement
# reads them again.
set scan_inputs [get_pins -quiet -hierarchical */SI]
if {$sdc_mode eq "flow" && [llength $scan_inputs]} {
  set_false_path -from [get_clocks {core_clk adc_clk}] -to $scan_inputs
}
