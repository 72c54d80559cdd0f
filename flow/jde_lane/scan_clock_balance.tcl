# scan clock to the adc branch
# in shift, scan_clk reaches the capture registers through the shallow adc tree and their transfer
# registers through the deeper core tree, so each capture-to-transfer path would need as much hold
# delay in its data as the trees differ, and functional setup across the adc window cannot give it.
# buffers on the adc mux's scan_clk leg bring the branches together in shift. functional clocks do
# not pass them.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc mean_scan_arrival {pattern} {
  set total 0.0
  set count 0
  foreach pin [get_pins $pattern] {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ fast \S+ scan_clk \^ \(clock prop} [$path tag]]} {
        set total [expr {$total + [$path arrival]}]
        incr count
      }
    }
    $paths finish
  }
  if {$count == 0} {
    utl::error FLW 930 "no scan_clk arrival at $pattern"
  }
  return [expr {$total / $count * 1e12}]
}

# the mux input that takes the scan clock
set mux_pin ""
foreach iterm [[$block findInst u_adc_clock_mux/_3_] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match *scan_clk* [[$iterm getNet] getName]]} {
    set mux_pin $iterm
  }
}
if {$mux_pin eq ""} {
  foreach inst [$block getInsts] {
    if {![string match u_adc_clock_mux/* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match *scan_clk* [[$iterm getNet] getName]]} {
        set mux_pin $iterm
      }
    }
  }
}
if {$mux_pin eq ""} {
  utl::error FLW 931 "no scan_clk input found on u_adc_clock_mux"
}

set capture {u_capture/capture_samples*/CLK}
set transfer {u_capture/transfer_samples*/CLK}
sta::worst_slack_cmd max
set gap [expr {[mean_scan_arrival $transfer] - [mean_scan_arrival $capture]}]
utl::info FLW 932 [format "scan_clk reaches the transfer registers %.1f ps after the capture registers" $gap]

set added 0
lassign [[$mux_pin getInst] getLocation] x y
while {$gap > 0 && $added < 40} {
  set net [$mux_pin getNet]
  set name "scan_clock_balance_$added"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $mux_pin disconnect
  $mux_pin connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
  if {$added % 2 == 0} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set gap [expr {[mean_scan_arrival $transfer] - [mean_scan_arrival $capture]}]
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set gap [expr {[mean_scan_arrival $transfer] - [mean_scan_arrival $capture]}]
utl::info FLW 933 [format "%d buffers on the adc mux's scan_clk leg, gap now %.1f ps" $added $gap]
