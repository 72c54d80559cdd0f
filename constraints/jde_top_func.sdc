set sdc_mode func

# functional mode selects the functional clocks and the functional data at every scan flop
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk comes from the tester in shift alone and is held low otherwise, so the lockup latches
# that it clocks directly stay open
set_case_analysis 0 [get_ports scan_clk]
