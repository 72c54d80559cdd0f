source /opt/signoff/sdc.tcl

# the mode files set sdc_mode and hold test_mode and scan_en, and the flow leaves them free
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name adc_clk -period 1000 [get_ports adc_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# adc_clk lags core_clk by the bring-up setting at the pins
set_clock_latency -source 750 [get_clocks adc_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the +-120 ps phase window of adc_clk is charged only between adc_clk and core_clk, because
# a spread on its source latency would also be charged against the adc pins, where data and clock travel together
set_clock_uncertainty -from [get_clocks adc_clk] -to [get_clocks core_clk] -setup 150
set_clock_uncertainty -from [get_clocks adc_clk] -to [get_clocks core_clk] -hold 128
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks adc_clk] -setup 150
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks adc_clk] -hold 128

# with test_mode free, both clock muxes pass a functional clock and scan_clk at once, although
# test_mode selects one set for every mux together, so the two sets are exclusive behind the muxes
if {$sdc_mode eq "flow"} {
  set_clock_groups -physically_exclusive -group [get_clocks {core_clk adc_clk}] -group [get_clocks scan_clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# the abstract views are written without drivers, since the timing model would add the driver to every arc
if {![info exists ::env(WRITE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# lane outputs drive up to 40 um of top wire and one buffer
set_load 8 [all_outputs]

# mean clock arrival
# each measurement walks every register's clock paths, so it is taken once per clock and reading
array unset ::mean_arrival
proc mean_arrival {clock} {
  if {![info exists ::mean_arrival($clock)]} {
    set ::mean_arrival($clock) [at_mean_arrival $clock]
  }
  return $::mean_arrival($clock)
}

proc lane_input_budget {clocks max min ports} {
  set option {}
  foreach clock $clocks {
    set_input_delay {*}[mean_arrival $clock] -max $max {*}$option $ports
    set_input_delay {*}[mean_arrival $clock] -min $min -add_delay $ports
    set option -add_delay
  }
}

proc lane_output_budget {clocks max min ports} {
  set option {}
  foreach clock $clocks {
    set_output_delay {*}[mean_arrival $clock] -max $max {*}$option $ports
    set_output_delay {*}[mean_arrival $clock] -min $min -add_delay $ports
    set option -add_delay
  }
}

# port clocks by mode, with the tester timing every port on scan_clk in shift
switch $sdc_mode {
  func {set core_ports core_clk}
  shift {set core_ports scan_clk}
  default {set core_ports {core_clk scan_clk}}
}

# adc data, at the pin
# the top adds its west port buffer to the data and the clock alike, so the die edge budget
# of 60 to 450 ps becomes 40 to 470 ps here, with 20 ps for a mismatch of the two buffers
if {$sdc_mode ne "shift"} {
  set_input_delay -clock adc_clk -max 470 [get_ports adc_data*]
  set_input_delay -clock adc_clk -min 40 -add_delay [get_ports adc_data*]
}

# in shift the capture registers take their scan inputs, and the samples count from the mean arrival
# of scan_clk like every other port. at the pin they would need the whole scan_clk insertion from the
# east edge as hold delay, which would then count against the functional setup at the pin.
if {$sdc_mode ne "func"} {
  set option [expr {$sdc_mode eq "shift" ? {} : {-add_delay}}]
  set_input_delay {*}[mean_arrival scan_clk] -max 470 {*}$option [get_ports adc_data*]
  set_input_delay {*}[mean_arrival scan_clk] -min 40 -add_delay [get_ports adc_data*]
}

# east inputs, from top registers
# top clock-to-output (55 ps at ss), up to 110 um of buffered wire from the top column (90 ps) and 30 ps of
# clock balance between the levels give 175 ps, so 250 ps is left to the top. the min allows a top register
# clocked 30 ps early with 15 ps of clock-to-output at ff.
lane_input_budget $core_ports 250 -15 [get_ports {ctx_in_* phase_* cfg_* core_reset frame_valid}]

# the grants pop the queue in the cycle in which they arrive. they come one-hot from the arbiter's
# grant registers in the top column, which are spread along the lane column, so the top keeps 200 ps
# for its clock-to-output and wire; the lane finds each bank's successor, place and column ahead of
# the grant and keeps the rest of the cycle for the pop
lane_input_budget $core_ports 200 -15 [get_ports bin_grant_*]

# east outputs, to top registers
# the top may clock its capture registers up to 30 ps after the lane's mean arrival, so every output
# holds for 30 ps. the max is what the top needs between the lane pin and its register.
# records reach the east pipeline register at the die edge over 40 um of wire
lane_output_budget $core_ports 300 -30 [get_ports rec_records*]

# bin payloads pass the payload select of the bank update register
lane_output_budget $core_ports 400 -30 [get_ports bin_data_*]

# status counts feed the counter adders of the link port
lane_output_budget $core_ports 400 -30 [get_ports stat_*]

# context outputs feed the boundary sample register and the symbol search of the context unit
lane_output_budget $core_ports 500 -30 [get_ports ctx_out_*]

# the phase-detector value feeds the eight-lane adder ahead of the loop filter register
lane_output_budget $core_ports 600 -30 [get_ports pd_value*]

# bin requests feed the rotating grant of the bin arbiter over five banks and eight lanes
lane_output_budget $core_ports 600 -30 [get_ports bin_req_*]

# adc reset
# adc_rst_n is asynchronous and enters only the adc reset synchronizer, so the path keeps a bound of
# one adc_clk cycle without a hold check. its input delay names core_clk, which has no source latency,
# so that the bound counts from the pin.
set_input_delay -clock core_clk 0 [get_ports adc_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports adc_rst_n]
set_false_path -hold -from [get_ports adc_rst_n]
