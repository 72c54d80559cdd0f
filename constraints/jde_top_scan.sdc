# scan ports
# the chains are timed like the other north ports, from the mean clock arrival at the top's registers,
# and on the port clocks of the mode, so the same budget must also fit one core_clk cycle.
# they carry scan data alone, so the flow times them on scan_clk only.
set scan_clocks [expr {$sdc_mode eq "flow" ? "scan_clk" : $core_ports}]
top_budget input $scan_clocks 300 0 [get_ports scan_in*]
top_budget output $scan_clocks 300 0 [get_ports scan_out*]

# test controls
# both are static in every mode, and the flow leaves them free and times them as shift inputs
top_budget input [lindex $core_ports end] 2000 0 [get_ports {scan_en test_mode}] pin

# test_mode is set while the clocks are stopped and holds in every mode. the flow leaves it free, so
# that both clocks pass the muxes, and the clock gating checks that it gets at the muxes are void there
if {$sdc_mode eq "flow"} {
  set_false_path -from [get_ports test_mode]
}

# scan_en is set while scan_clk is stopped and holds through every shift, so it has no hold check
# from the pin. the flow would otherwise buffer its whole tree against the top's clock insertion.
if {$sdc_mode eq "flow"} {
  set_false_path -hold -from [get_ports scan_en]
}

# lockup latches
# a lockup latch holds scan data only. where a chain passes from the top's core_clk branch to its
# ctl_clk branch, the flow would time the latch's functional clock against the other branch,
# because it leaves scan_en free. the latches exist once the chains are stitched after global placement.
set lockup_outputs [get_pins -quiet scan_chain_*_lockup_*/Q]
if {$sdc_mode eq "flow" && [llength $lockup_outputs]} {
  set_false_path -from [get_clocks {core_clk ctl_clk}] -through $lockup_outputs
}

# scan data in functional mode
# functional mode holds scan_en low, so no register takes its scan input. the library keeps the
# checks at the scan inputs all the same, and from the scan ports and through the lockup latches
# they would time scan data across clocks that only shift ever uses. these paths keep a bound
# without a hold check, and their timing is judged in shift. the bound through the lockup latches is
# one core_clk cycle. from the scan ports it is two: the port's arrival already counts from the
# clock's mean arrival at the top's registers (about 0.6 ns at SS) plus its 0.3 ns budget, so one
# cycle would leave the wire from the north edge to a chain's entry latch beside its lane under
# 0.1 ns, less than shift itself asks of it.
# that no latch output reaches anything but scan data holds by construction: flow/scan_stitch.tcl
# gives every latch a new output net whose only load is the next register's SI pin or a lane's
# scan_in pin, which inside the lane reaches only SI pins, and repair adds only buffers on it.
if {$sdc_mode eq "func"} {
  set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  if {[llength $lockup_outputs]} {
    set_max_delay 1000 -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
  }
}
