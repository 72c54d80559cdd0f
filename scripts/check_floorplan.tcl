source $::env(SCRIPTS_DIR)/load.tcl
set database $::env(CHECK_DB)
load_design $database [file tail [lindex [find_sdc_file $database] 1]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(DESIGN_NAME)
set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
puts [format "outline %.2f um by %.2f um" $die_width $die_height]

# constraints
with_output_to_variable setup_report { check_setup -unconstrained_endpoints -no_clock -verbose }
check {![regexp {unconstrained endpoint|no clock} $setup_report]} "every endpoint constrained and every register clocked"
if {[regexp {unconstrained endpoint|no clock} $setup_report]} {
  puts [join [lrange [split $setup_report "\n"] 0 20] "\n"]
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
check {$unconnected == 0} "$unconnected supply pins unconnected"
# before legalization the cells sit off the rails, so only fixed cells are held to the grid
set grid_option [expr {[catch {check_placement}] ? {-floorplanning} : {}}]
foreach net {VDD VSS} {
  set grid_failed [catch {check_power_grid -net $net {*}$grid_option} message]
  check {!$grid_failed} "grid of $net connected[expr {$grid_failed ? " ($message)" : ""}]"
}

# routing layers
set top_layer [dict get {jde_lane M6 jde_top M7} $level]
check {$::env(MAX_ROUTING_LAYER) eq $top_layer} "signal routing ends on $::env(MAX_ROUTING_LAYER)"

# pin sides
set expected_layers [dict get {jde_lane {M4 M6} jde_top {M4 M5 M6 M7}} $level]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
    [$box yMax] >= [$die yMax] ? "north" : "south"}]
  if {$level eq "jde_lane"} {
    set wanted [expr {[string match adc_* $name] ? "west" : "east"}]
  } else {
    set wanted [expr {[string match adc_* $name] ? "west" : [string match tie_* $name] ? "east" : "north"}]
  }
  if {$side ne $wanted || $layer ni $expected_layers} {
    lappend misplaced "$name on the $side edge on $layer"
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend bus_bits "$side $bus" [list $bit [expr {$side in {east west} ? [$box yMin] : [$box xMin]}]]
  }
}
check {![llength $misplaced]} "every pin on its edge and layer [lrange $misplaced 0 4]"

set unordered {}
dict for {bus bits} $bus_bits {
  set positions [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
  if {$positions ne [lsort -integer $positions]} {
    lappend unordered [lindex $bus 1]
  }
}
check {![llength $unordered]} "every bus in bit order [lrange $unordered 0 4]"

set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
if {$level eq "jde_lane"} {
  check {[dict keys $supply_layers] eq "M6"} "supply pins on [dict keys $supply_layers]"
}

# macros
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend illegal "$name not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend illegal "$name in [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "$name off grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
        [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
check {![llength $illegal]} "[llength $macros] macros legal [lrange $illegal 0 4]"

# keep-outs
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$level eq "jde_top"} {
  check {$soft > 0} "$soft soft blockages at the macro channels"

  # records cross the memories on M6, so no supply strap may lie there
  set crossing 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
      continue
    }
    set memory [$inst getBBox]
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getWireShapeType] eq "STRIPE" && [[$box getTechLayer] getName] eq "M6" &&
              [$box xMax] > [$memory xMin] &&
              [$box xMin] < [$memory xMax] && [$box yMax] > [$memory yMin] && [$box yMin] < [$memory yMax]} {
            incr crossing
          }
        }
      }
    }
  }
  check {$crossing == 0} "$crossing M6 supply straps over the memories"

  # every memory keeps its halo free of cells
  set unguarded 0
  set halo [expr {round(0.5 * $dbu)}]
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
      continue
    }
    set box [$inst getBBox]
    set guarded 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] && [$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo &&
          [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} {
        set guarded 1
      }
    }
    if {!$guarded} {
      incr unguarded
    }
  }
  check {$unguarded == 0} "$unguarded memories without a halo"

  # lane channels
  set lane_spans {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "jde_lane"} {
      set box [$inst getBBox]
      lappend lane_spans [list [$box yMin] [$box yMax]]
    }
  }
  set lane_spans [lsort -integer -index 0 $lane_spans]
  set channels {}
  foreach lower [lrange $lane_spans 0 end-1] upper [lrange $lane_spans 1 end] {
    lappend channels [microns [expr {[lindex $upper 0] - [lindex $lower 1]}]]
  }
  set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 0}]
  set narrowest [expr {[llength $channels] ? [tcl::mathfunc::min {*}$channels] : 0}]
  check {[llength $lane_spans] == 8 && $narrowest >= 0 && $widest <= 12} \
    [format "%d lanes with channels of %.2f to %.2f um (limit 12 um)" [llength $lane_spans] $narrowest $widest]
}
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$inst isPlaced]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      incr outside
    }
  }
}
check {$outside == 0} "$outside cells outside the core"

# utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
if {$level eq "jde_lane"} {
  set target $::env(LANE_UTILIZATION)
  check {$utilization >= $target - 2 && $utilization <= $target + 12} \
    [format "utilization %.1f%% against %s%% at the floorplan" $utilization $target]
  check {abs($die_height - $::env(LANE_HEIGHT)) < 0.001} "lane height $die_height um"
} else {
  check {$utilization <= 70} [format "utilization %.1f%% of the free core" $utilization]
  check {$die_height / $die_width >= 1.2 && $die_height / $die_width <= 1.4} \
    [format "outline %.2f to 1, north to south" [expr {$die_height / $die_width}]]
}

# scan registers
set plain 0
set scan 0
set floating 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
  } elseif {[string match SDF* $master]} {
    incr scan
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      incr floating
    }
  }
}
check {$plain == 0 && $scan > 0} "$scan scan registers and $plain plain registers"
check {$floating == 0} "$floating scan enables unconnected"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
