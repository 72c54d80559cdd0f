set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp {(\d+)\D*$} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# lanes
# one column on the west, lane 0 south, all in R0 so that every copy has its pins on the same tracks
set lanes [instances_of jde_lane]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set lane_x [expr {$core_x + $::env(WEST_STRIP)}]
set lane_pitch [expr {$lane_height + $::env(LANE_CHANNEL)}]
set lane_south [expr {$core_y + 1.08}]

foreach inst $lanes {
  regexp {(\d+)$} [$inst getName] -> lane
  place_macro -macro_name [$inst getName] -location [list $lane_x [expr {$lane_south + $lane * $lane_pitch}]] \
    -orientation R0
}

# bin memories
# five groups of four along the top column, one under each row of bump sites, two by two with
# the pins facing west into a channel that holds the bank logic and the hold buffers of the memory
set column_x [expr {$lane_x + $lane_width + $::env(LANE_CHANNEL)}]
set lane_span [expr {8 * $lane_pitch - $::env(LANE_CHANNEL)}]
set memories [instances_of fakeregfile_32x46]
set memory_master [[lindex $memories 0] getMaster]
set memory_width [expr {double([$memory_master getWidth]) / $dbu}]
set memory_height [expr {double([$memory_master getHeight]) / $dbu}]
set bank_channel 6.48
set row_gap 1.08

# each memory joins the supply mesh only where an M8 VDD and VSS pair of straps crosses its own M5
# straps. the mesh repeats every 25 um from the core's edge, with pairs centred 3.44 and 10.56 um
# above each pitch point (flow/jde_top/pdn.tcl). a group's lower row starts 2.16 um above a pitch
# point, which centres one pair on each of its two rows, and the group moves at most half a pitch
# from its even spacing.
set mesh_pitch 25.0
set mesh_start 2.16
set row_height 0.27
set group_bases {}
for {set group 0} {$group < 5} {incr group} {
  set even [expr {$lane_south + ($group + 0.5) * $lane_span / 5 - $memory_height - $row_gap / 2}]
  set base [expr {$core_y + $mesh_start + round(($even - $core_y - $mesh_start) / $mesh_pitch) * $mesh_pitch}]
  lappend group_bases [expr {$core_y + round(($base - $core_y) / $row_height) * $row_height}]
}

foreach inst $memories {
  set bank [lsearch -exact $memories $inst]
  set group [expr {$bank / 4}]
  set column [expr {$bank % 2}]
  set row [expr {($bank / 2) % 2}]
  set x [expr {$column_x + $bank_channel + $column * ($memory_width + $bank_channel)}]
  set y [expr {[lindex $group_bases $group] + $row * ($memory_height + $row_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# halos
# no cell abuts a memory, so its pins on M4 stay reachable
foreach inst $memories {
  set box [$inst getBBox]
  set halo [expr {round(0.54 * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# channel mouths
# global placement would fill the ends of the bank channels, where the record wires on M6 and the
# bank wires enter, so the placer is kept out of a band at each end of every group
set group_height [expr {2 * $memory_height + $row_gap}]
set mouth 2.16
for {set group 0} {$group < 5} {incr group} {
  set group_centre [expr {[lindex $group_bases $group] + $group_height / 2}]
  set x1 [expr {round($column_x * $dbu)}]
  set x2 [expr {round(($column_x + 2 * $bank_channel + $memory_width) * $dbu)}]
  foreach {y1 y2} [list [expr {$group_centre - $group_height / 2 - $mouth}] [expr {$group_centre - $group_height / 2}] \
    [expr {$group_centre + $group_height / 2}] [expr {$group_centre + $group_height / 2 + $mouth}]] {
    set mouth_blockage [odb::dbBlockage_create $block $x1 [expr {round($y1 * $dbu)}] $x2 [expr {round($y2 * $dbu)}]]
    $mouth_blockage setSoft
  }
}

# pins
# adc pins face their lane's pins on the west edge and tie pins face the lane's record pins on the
# east edge, on the same layer and the nearest track, so the buses run straight; the rest go north
proc track_of {layer position} {
  set tracks {M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}}
  lassign [dict get $tracks $layer] offset pitch width
  return [list [expr {$offset + round(($position - $offset) / $pitch) * $pitch}] $width]
}

proc place_facing {port_name inst pin_name x} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set mterm [[$inst getMaster] findMTerm $pin_name]
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set y [expr {double([lindex [$inst getLocation] 1] + ([$box yMin] + [$box yMax]) / 2) / $dbu}]
  lassign [track_of $layer $y] y width
  place_pin -pin_name $port_name -layer $layer -location [list $x $y] -pin_size [list 0.2 $width] \
    -force_to_die_boundary
}

set placed {}
foreach inst $lanes {
  regexp {(\d+)$} [$inst getName] -> lane
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp "^adc_data_$lane\\\[(\\d+)\\\]\$" $name -> bit]} {
      place_facing $name $inst "adc_data\[$bit\]" 0
    } elseif {$name eq "adc_clk_$lane"} {
      place_facing $name $inst adc_clk 0
    } elseif {[regexp "^tie_$lane\\\[(\\d+)\\\]\$" $name -> bit]} {
      place_facing $name $inst "rec_records\[$bit\]" $die_width
    } else {
      continue
    }
    lappend placed $name
  }
}

set north {}
foreach pattern {core_clk ctl_clk scan_clk link_rx_* link_tx_* link_reset core_rst_n ctl_rst_n test_mode scan_en scan_in* scan_out*} {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && $name ni $north && $name ni $placed} {
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend group [list $name [regsub {\[\d+\]$} $name ""] $bit]
    }
  }
  foreach entry [lsort -index 1 [lsort -integer -index 2 $group]] {
    lappend north [lindex $entry 0]
  }
}

# the adc reset enters west at mid-height, in the channel between lanes 3 and 4
lassign [track_of M4 [expr {$lane_south + 4 * $lane_pitch - $::env(LANE_CHANNEL) / 2}]] y width
place_pin -pin_name adc_rst_n -layer M4 -location [list 0 $y] -pin_size [list 0.2 $width] -force_to_die_boundary
lappend placed adc_rst_n

set total [llength [$block getBTerms]]
if {[llength $placed] + [llength $north] != $total} {
  utl::error FLW 907 "the pin plan names [expr {[llength $placed] + [llength $north]}] of $total ports"
}

# north pins sit over the top column and the east part of the north strip, where the link and clock entry are
set north_start [expr {$column_x - 60.0}]
set step [expr {($die_width - 2.0 - $north_start) / [llength $north]}]
set index 0
foreach name $north {
  set layer [expr {$index % 2 ? "M7" : "M5"}]
  lassign [track_of $layer [expr {$north_start + ($index + 0.5) * $step}]] x width
  place_pin -pin_name $name -layer $layer -location [list $x $die_height] -pin_size [list $width 0.2] \
    -force_to_die_boundary
  incr index
}
source $::env(JDE_ROOT)/flow/pin_order.tcl
write_pin_order $::env(RESULTS_DIR)/jde_top.pin_order
