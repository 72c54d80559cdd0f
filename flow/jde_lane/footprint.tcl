# lane pins
# samples enter on the west edge and everything else leaves on the east edge. pins alternate
# between M4 and M6, spread evenly from south to north in bit order, each on a track of its layer.
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        set bit 0
        regexp {^(.*)\[(\d+)\]$} $name -> base bit
        lappend group [list $name [regsub {\[\d+\]$} $name ""] $bit]
      }
    }
    if {![llength $group]} {
      utl::error FLW 904 "no port matches $pattern"
    }
    foreach entry [lsort -index 1 [lsort -integer -index 2 $group]] {
      lappend names [lindex $entry 0]
    }
  }
  return $names
}

proc place_edge {names x} {
  set block [ord::get_db_block]
  set die_height [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
  set tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
  set step [expr {($die_height - 1.0) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    lassign [dict get $tracks $layer] offset pitch width
    set y [expr {0.5 + ($index + 0.5) * $step}]
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.2 $width] \
      -force_to_die_boundary
    incr index
  }
}

set block [ord::get_db_block]
set die_width [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]

set samples [ports_in_order adc_data*]
set west [concat [lrange $samples 0 39] [ports_in_order {adc_clk adc_rst_n}] [lrange $samples 40 end]]
set east [ports_in_order {rec_records* pd_value* ctx_out_* ctx_in_* phase_* core_clk scan_clk test_mode
  scan_en scan_in* scan_out* core_reset frame_valid cfg_* stat_* bin_req_* bin_grant_* bin_data_*}]

set total [llength [$block getBTerms]]
if {[llength $west] + [llength $east] != $total} {
  utl::error FLW 905 "the pin order names [expr {[llength $west] + [llength $east]}] of $total ports"
}

place_edge $west 0
place_edge $east $die_width
source $::env(JDE_ROOT)/flow/pin_order.tcl
write_pin_order $::env(RESULTS_DIR)/jde_lane.pin_order

# capture registers
# the adc capture, transfer and hold registers stay in a band beside the west pins, so the adc tree
# stays shallow and the transfer to core_clk is a short flop to flop path inside the phase window
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set capture_region [odb::dbRegion_create $block capture]
odb::dbBox_create $capture_region [$core xMin] [$core yMin] [expr {[$core xMin] + round(8.64 * $dbu)}] [$core yMax]
$capture_region setRegionType INCLUSIVE
set capture_group [odb::dbGroup_create $capture_region capture]
foreach inst [$block getInsts] {
  if {[string match u_capture/* [$inst getName]]} {
    $capture_group addInst $inst
  }
}
