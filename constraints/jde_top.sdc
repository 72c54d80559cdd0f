source /opt/signoff/sdc.tcl

# the mode files set sdc_mode and hold test_mode and scan_en, and the flow leaves them free
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

set lanes {0 1 2 3 4 5 6 7}

# clocks
# the functional clocks can run in every mode, and they reach the lanes' clock pins ahead of the
# lanes' own muxes. scan_clk runs in shift alone, and functional mode holds it.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ctl_clk -period 4000 [get_ports ctl_clk]
foreach lane $lanes {
  create_clock -name adc_clk_$lane -period 1000 [get_ports adc_clk_$lane]
}
if {$sdc_mode ne "func"} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# each adc_clk lags core_clk by the bring-up setting at the pins
set_clock_latency -source 750 [get_clocks adc_clk_*]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the +-120 ps phase window of each adc_clk is charged only between it and core_clk, because
# a spread on its source latency would also be charged against the adc pins, where data and clock travel together
foreach lane $lanes {
  set_clock_uncertainty -from [get_clocks adc_clk_$lane] -to [get_clocks core_clk] -setup 150
  set_clock_uncertainty -from [get_clocks adc_clk_$lane] -to [get_clocks core_clk] -hold 128
  set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks adc_clk_$lane] -setup 150
  set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks adc_clk_$lane] -hold 128
}

# with test_mode free, every clock mux passes its functional clock and scan_clk at once, although
# test_mode selects one set for every mux together, so the two sets are exclusive behind the muxes
if {$sdc_mode eq "flow"} {
  set_clock_groups -physically_exclusive -group [get_clocks {core_clk ctl_clk adc_clk_*}] -group [get_clocks scan_clk]
}

# lane clock arcs
# a lane's view holds the arcs of both clocks at each of its clock muxes. in shift the functional
# clocks still reach the lanes' pins, so their arcs are disabled where test_mode deselects them.
# timing the lanes flat, their own muxes do this under case analysis.
if {$sdc_mode eq "shift" && [llength [get_lib_cells -quiet */jde_lane*]]} {
  set_disable_timing -from core_clk [get_cells u_lane_*]
  set_disable_timing -from adc_clk [get_cells u_lane_*]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the bin memories have a typical view only, so their own delays carry 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# drivers and loads
# timing views are written without port drivers, since the model would count the driver into
# every arc from an input
if {![info exists ::env(WRITE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# mean clock arrival
# each measurement walks every register's clock paths, so it is taken once per clock and reading
array unset ::mean_arrival
proc mean_arrival {clock} {
  if {![info exists ::mean_arrival($clock)]} {
    set ::mean_arrival($clock) [at_mean_arrival $clock]
  }
  return $::mean_arrival($clock)
}

# a budget counts from the mean clock arrival at the registers, or from the clock pin
proc top_budget {direction clocks max min ports {reference mean}} {
  set option {}
  foreach clock $clocks {
    set origin [expr {$reference eq "mean" ? [mean_arrival $clock] : [list -clock $clock]}]
    set_${direction}_delay {*}$origin -max $max {*}$option $ports
    set_${direction}_delay {*}$origin -min $min -add_delay $ports
    set option -add_delay
  }
}

# port clocks by mode, with the tester timing every port on scan_clk in shift
switch $sdc_mode {
  func {set core_ports core_clk; set ctl_ports ctl_clk}
  shift {set core_ports scan_clk; set ctl_ports scan_clk}
  default {set core_ports {core_clk scan_clk}; set ctl_ports {ctl_clk scan_clk}}
}

# adc data, at the pin of each forwarded clock
# in shift the samples count from the mean arrival of scan_clk like every other port, because at the
# pin they would need the whole scan_clk insertion as hold delay, which would then count against
# the functional setup at the pin
foreach lane $lanes {
  if {$sdc_mode ne "shift"} {
    top_budget input adc_clk_$lane 450 60 [get_ports adc_data_$lane*] pin
  }
  if {$sdc_mode ne "func"} {
    set option [expr {$sdc_mode eq "shift" ? {} : {-add_delay}}]
    set_input_delay {*}[mean_arrival scan_clk] -max 450 {*}$option [get_ports adc_data_$lane*]
    set_input_delay {*}[mean_arrival scan_clk] -min 60 -add_delay [get_ports adc_data_$lane*]
  }
}

# tie records
top_budget output $core_ports 500 40 [get_ports tie_*]

# control link
top_budget input $ctl_ports 1600 0 [get_ports {link_rx_data* link_rx_valid link_tx_ready}]
top_budget output $ctl_ports 1600 0 [get_ports {link_rx_ready link_tx_data* link_tx_valid link_reset}]

# resets
# the reset ports are asynchronous and enter only reset synchronizers, here and in the lanes, so the
# paths keep a bound of one core_clk cycle without a hold check. each input delay names a clock without
# source latency, so that the bound counts from the pin.
if {$sdc_mode eq "shift"} {
  set_input_delay -clock scan_clk 0 [get_ports {core_rst_n ctl_rst_n adc_rst_n}]
} else {
  set_input_delay -clock core_clk 0 [get_ports {core_rst_n adc_rst_n}]
  set_input_delay -clock ctl_clk 0 [get_ports ctl_rst_n]
}
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ctl_rst_n adc_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n adc_rst_n}]

# core_clk and ctl_clk crossings
# the link fifo gray pointers and the link reset handshake cross between the asynchronous clocks only into
# the first stage of a synchronizer. the bound of one core_clk cycle keeps the pointer bits within one
# destination cycle of each other, and the hold check is void because the first stage may go metastable.
# the first stage is stage[0], and the pattern leaves out the brackets, which the tools escape differently.
# each exception names the launching clock and the first stages on the other clock, so it leaves out
# the reset synchronizers' own clock, which the reset ports' bound covers, and scan_clk, on which
# both sides run in shift and are timed as one clock.
set synchronizers [get_pins -hierarchical {*_sync/stage*0*/D}]
foreach {launch capture} {core_clk ctl_clk ctl_clk core_clk} {
  set captured [lmap pin [all_registers -clock $capture -data_pins] {get_full_name $pin}]
  set first_stages [lmap pin $synchronizers {
    if {[get_full_name $pin] ni $captured} continue
    set pin
  }]
  if {[llength $first_stages]} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $launch] -to $first_stages
    set_false_path -hold -from [get_clocks $launch] -to $first_stages
  }
}

# a fifo word is written at least two destination cycles before its pointer arrives through the
# synchronizers, so the word needs only the same bound on its way to the read register, and no hold check.
# the words are the only paths from the write clock into a read register, so each exception names the
# write clock and the read registers on the other clock, and leaves out scan_clk, on which both sides
# run in shift.
set fifo_reads [get_cells -hierarchical {*_fifo/read_data*}]
foreach {launch capture} {core_clk ctl_clk ctl_clk core_clk} {
  set captured [lmap cell [all_registers -clock $capture -cells] {get_full_name $cell}]
  set read_registers [lmap cell $fifo_reads {
    if {[get_full_name $cell] ni $captured} continue
    set cell
  }]
  if {[llength $read_registers]} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $launch] -to $read_registers
    set_false_path -hold -from [get_clocks $launch] -to $read_registers
  }
}
