# lane clock feeds
# each lane clock runs from its port, ahead of the top's mux, down a trunk beside the lane column's
# east edge to mid-height, where a branch of its own leaves for each lane. every branch drives its
# lane's pin through a tap chain and a pin driver beside the pin. the chains
# are lengthened until each lane's registers, after the lane's own insertion from its timing view,
# see the clock with the top's registers, and where the slowest lane cannot get there the top's own
# tree is delayed at its root instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the flow sources this file inside a procedure, so what the procedures share is global
set ::feed_stage_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::feed_stage_pitch 90.0
set tap_delay 27.0
set root_delay 20.0
set root_tolerance 12.0
set tap_window 6.0
set feed_rounds 3

# the lane's insertion at the slow corner, midway between its shortest and longest clock path
proc lane_insertion {library pin} {
  set text [read [set file [open $library]]]
  close $file
  if {![regexp "pin\\(\"$pin\"\\) \\{(.*?)\\n    \\}" $text -> body] ||
      ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $body -> early] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $body -> late]} {
    utl::error FLW 940 "no clock tree path for $pin in $library"
  }
  return [expr {($early + $late) / 2.0}]
}

# midway between the early and the late arrival, as the registers' mean is taken
proc slow_arrival {iterm clock} {
  return [pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $clock]
}

proc pin_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc add_buffer {master name input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# a chain of count buffers between a net's driver and all its loads
proc delay_net {net prefix count x y} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set end $net
  for {set step 0} {$step < $count} {incr step} {
    set end [add_buffer $::feed_stage_master ${prefix}_$step $end $x $y]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $end
  }
}

# stages every feed_stage_pitch along a straight run, the last one at the end point
proc run_stages {prefix net x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::feed_stage_pitch)))}]
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / $count}]
    set net [add_buffer $::feed_stage_master ${prefix}_$step $net \
      [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
  }
  return $net
}

proc lane_arrivals {lanes pin clock} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach name $lanes {
    set arrival [slow_arrival [[$block findInst $name] findITerm $pin] $clock]
    if {$arrival eq ""} {
      utl::error FLW 944 "$clock does not reach $name/$pin at the slow corner"
    }
    lappend arrivals $arrival
  }
  return $arrivals
}

# mean arrival of one clock at the registers of another
proc register_mean {group clock} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $group -clock_pins] {
    set arrival [pin_arrival $pin $clock]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 947 "$clock reaches no register of $group"
  }
  return [expr {$sum / $count}]
}

# lanes, south to north
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jde_lane"} {
    lappend lanes [list [lindex [$inst getLocation] 1] [$inst getName]]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
set count [llength $lanes]
set half [expr {$count / 2}]
set east_edge -1e12
foreach name $lanes {
  set east_edge [expr {max($east_edge, double([[[$block findInst $name] getBBox] xMax]) / $dbu)}]
}

set library $::env(MACRO_COPIES)/jde_lane_slow.lib
set offset 0.0
foreach {clock pin} {core_clk core_clk scan_clk scan_clk} {
  set port [$block findBTerm $clock]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
  set port_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]
  set entry_y [expr {$port_y - 2.0}]

  # the port's other loads go behind a buffer at the port, so that the feed sees a short port net
  delay_net [$port getNet] ${clock}_port 1 $port_x $entry_y
  estimate_parasitics -placement
  set target [expr {[mean_clock_arrival $clock slow] - [lane_insertion $library $pin]}]

  # trunk to mid-height beside the lane column, and a branch from there to every lane
  set trunk_x [expr {$east_edge + 3.0 + $offset}]
  set pin_y {}
  foreach name $lanes {
    set box [[[$block findInst $name] findITerm $pin] getBBox]
    lappend pin_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  }
  set middle_y [expr {([lindex $pin_y [expr {$half - 1}]] + [lindex $pin_y $half]) / 2}]
  set net [run_stages ${clock}_feed_entry [$port getNet] $port_x $entry_y $trunk_x $entry_y]
  set middle [run_stages ${clock}_feed_trunk $net $trunk_x $entry_y $trunk_x $middle_y]
  set stage_net [dict create]
  for {set index 0} {$index < $count} {incr index} {
    set net [add_buffer $::feed_stage_master ${clock}_feed_branch_$index $middle $trunk_x $middle_y]
    dict set stage_net $index [run_stages ${clock}_feed_lane_$index $net $trunk_x $middle_y $trunk_x [lindex $pin_y $index]]
  }

  # pin drivers, with the tap chains ahead of them
  set driver_input [dict create]
  set taps [dict create]
  foreach name $lanes index [lsort -integer [dict keys $stage_net]] {
    set iterm [[$block findInst $name] findITerm $pin]
    set box [$iterm getBBox]
    set x [expr {double([$box xMax]) / $dbu + 1.0 + $offset}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set driver [odb::dbInst_create $block $::feed_stage_master ${clock}_pin_driver_$index]
    $driver setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $driver setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${clock}_pin_driver_${index}_net]
    $output setSigType CLOCK
    [$driver findITerm Y] connect $output
    [$driver findITerm A] connect [dict get $stage_net $index]
    $iterm disconnect
    $iterm connect $output
    dict set driver_input $index [$driver findITerm A]
    dict set taps $index 0
  }

  # the goal is fixed by the first measurement, so that an overshoot does not raise it
  set arrivals [lane_arrivals $lanes $pin $clock]
  set goal [expr {max($target, [tcl::mathfunc::max {*}$arrivals])}]
  for {set round 0} {$round < $feed_rounds} {incr round} {
    set changed 0
    foreach name $lanes arrival $arrivals index [lsort -integer [dict keys $stage_net]] {
      set missing [expr {int(($goal - $arrival) / $tap_delay + 0.5)}]
      if {$missing < 1} {
        continue
      }
      set input [dict get $driver_input $index]
      set net [$input getNet]
      set y [expr {[lindex $pin_y $index] - 1.5}]
      for {set step 0} {$step < $missing} {incr step} {
        set added [dict get $taps $index]
        set x [expr {$trunk_x + 1.0 + fmod($added * 1.0, $tap_window)}]
        $input disconnect
        set net [add_buffer $tap_master ${clock}_tap_${index}_$added $net $x [expr {$y - int($added / $tap_window)}]]
        $input connect $net
        dict incr taps $index
      }
      set changed 1
    }
    if {!$changed} {
      break
    }
    set arrivals [lane_arrivals $lanes $pin $clock]
  }
  foreach name $lanes arrival $arrivals index [lsort -integer [dict keys $stage_net]] {
    utl::info FLW 942 [format "%s/%s: %.1f ps at the pin after %d tap buffers, goal %.1f ps, target %.1f ps" \
      $name $pin $arrival [dict get $taps $index] $goal $target]
  }
  set offset [expr {$offset + 1.5}]

  # top registers behind the lanes
  # the delay at the top's root also moves its scan_clk registers, ahead of their lane feeds
  set late [expr {$goal - $target}]
  if {$clock eq "core_clk" && $late > $root_tolerance} {
    set root [$block findNet top_clk]
    if {$root eq "NULL"} {
      utl::error FLW 945 "no top_clk net at the root of the top's tree"
    }
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
      }
    }
    set stages [expr {int($late / $root_delay + 0.5)}]
    delay_net $root top_clk_delay $stages [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
    estimate_parasitics -placement
    utl::info FLW 946 [format "the top's tree delayed at its root by %d buffers for %.1f ps" $stages $late]
  }

  # link registers beside the core registers
  # in shift both of the top's trees carry scan_clk, and the link ports count from the mean over all
  # registers, so the link tree is delayed at its root to the core registers' mean scan_clk arrival
  if {$clock eq "core_clk"} {
    set link_late [expr {[register_mean core_clk scan_clk] - [register_mean ctl_clk scan_clk]}]
    set stages [expr {int($link_late / $root_delay + 0.5)}]
    set root [$block findNet link_clk]
    if {$root eq "NULL"} {
      utl::error FLW 948 "no link_clk net at the root of the link's tree"
    }
    if {$stages > 0} {
      foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
        }
      }
      delay_net $root link_clk_delay $stages [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
      estimate_parasitics -placement
    }
    utl::info FLW 949 [format "the link's tree delayed at its root by %d buffers for %.1f ps" $stages $link_late]
  }
}
