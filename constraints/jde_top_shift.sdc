set sdc_mode shift

# shift mode selects scan_clk at every clock mux and the scan input at every scan flop
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
