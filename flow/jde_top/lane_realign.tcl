# lane clocks after repair
# in run 11 the top's registers saw core_clk 71 ps later at the end of this stage than when the
# lane feeds were balanced, with the lanes' pins unchanged, which cost the grants into the lanes
# as much (runs/top_run12.rst). the feeds are measured again here and early lanes get more taps,
# and timing is repaired once more where any were added.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set tap_delay 27.0
set library $::env(MACRO_COPIES)/jde_lane_slow.lib

estimate_parasitics -placement
set target [expr {[mean_clock_arrival core_clk slow] - [lane_insertion $library core_clk]}]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jde_lane"} {
    lappend lanes [list [lindex [$inst getLocation] 1] [$inst getName]]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
set arrivals [lane_arrivals $lanes core_clk core_clk]

set added 0
set index -1
foreach name $lanes arrival $arrivals {
  incr index
  set missing [expr {int(($target - $arrival) / $tap_delay + 0.5)}]
  if {$arrival - $target > 2 * $tap_delay} {
    utl::warn FLW 958 [format "%s/core_clk %.1f ps after the top's registers" $name [expr {$arrival - $target}]]
  }
  if {$missing < 1} {
    utl::info FLW 957 [format "%s/core_clk: %.1f ps at the pin, target %.1f ps, no tap added" $name $arrival $target]
    continue
  }

  # more taps ahead of the pin driver, beside it
  set driver [$block findInst core_clk_pin_driver_$index]
  if {$driver eq "NULL"} {
    utl::error FLW 956 "no core_clk pin driver for $name"
  }
  set input [$driver findITerm A]
  lassign [$driver getLocation] x y
  set net [$input getNet]
  for {set step 0} {$step < $missing} {incr step} {
    $input disconnect
    set net [add_buffer $tap_master core_clk_retap_${index}_$step $net \
      [expr {double($x) / $dbu - 2.0 - $step}] [expr {double($y) / $dbu - 1.0}]]
    $input connect $net
  }
  incr added $missing
  utl::info FLW 957 [format "%s/core_clk: %.1f ps at the pin, target %.1f ps, %d taps added" $name $arrival $target $missing]
}

if {$added} {
  estimate_parasitics -placement
  set arrivals [lane_arrivals $lanes core_clk core_clk]
  foreach name $lanes arrival $arrivals {
    utl::info FLW 957 [format "%s/core_clk: %.1f ps at the pin after the new taps" $name $arrival]
  }
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  source $::env(JDE_ROOT)/flow/report_timing.tcl
}
