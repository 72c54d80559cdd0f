source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# third lane ECO round
# the routed lane of the second round misses setup on the grant paths into the queue, through two
# BUFx5 that drive 39 and 52 loads behind up to 369 ps of slew (runs/lane_eco.rst). this round splits
# such fan-outs into clusters by place, repairs slew, setup and hold, and routes every net again from
# its guides (flow/eco_route.tcl), the one order of routing that has completed on the lane.

# fillers go ahead of any parasitics (EST-0104)
remove_fillers

# parasitics
# placement estimates come first, so that the nets that the round changes are estimated again while
# the others keep their extracted values
define_process_corner -ext_model_index 0 X
estimate_parasitics -placement
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_0_eco3_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_eco3_before.spef
}

# constraints
# read after the parasitics, since the port budgets count from the mean clock arrival that they
# measure when they are read
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set ::timing_stage 6_0_eco3_before
source $::env(JDE_ROOT)/flow/report_timing.tcl

# cells before the round
set original_cells [dict create]
foreach inst [$block getInsts] {
  dict set original_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# nets to split
# a net is split when it has more than 24 loads and either drives a pin over its slew limit or
# lies on a failing setup path
set max_fanout 24

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

set candidates [dict create]
set slew_report $::env(REPORTS_DIR)/6_0_eco3_slew_before.rpt
report_check_types -max_slew -violators > $slew_report
set stream [open $slew_report]
foreach line [split [read $stream] \n] {
  if {[string match *VIOLATED* $line]} {
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin ne ""} {
      dict set candidates [get_full_name [get_nets -of_objects $pin]] slew
    }
  }
}
close $stream

foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max 0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      dict set candidates [get_full_name [get_nets -of_objects $pin]] setup
    }
  }
}

set split_nets {}
dict for {name reason} $candidates {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [llength [load_pins $net]] > $max_fanout} {
    lappend split_nets $net
  }
}
puts "splitting [llength $split_nets] of [dict size $candidates] candidate nets"

# buffer tree
# the loads of each net are clustered by place (k-means), and each cluster gets a buffer at its
# centre. the driver then sees only the cluster buffers, and each buffer a short local net.
proc cluster_loads {pins count} {
  set points {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $iterm $x $y]
  }

  # seeds spread along x, the longer side of the queue
  set sorted [lsort -integer -index 1 $points]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    set seed [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]]
    lappend centres [lrange $seed 1 2]
  }

  for {set round 0} {$round < 30} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_distance inf
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set moved 0
    for {set i 0} {$i < $count} {incr i} {
      set group [lindex $members $i]
      if {[llength $group] == 0} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
      }
      set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      if {$centre ne [lindex $centres $i]} {
        set moved 1
      }
      lset centres $i $centre
    }
    if {!$moved} {
      break
    }
  }

  set clusters {}
  for {set i 0} {$i < $count} {incr i} {
    if {[llength [lindex $members $i]] > 0} {
      lappend clusters [list [lindex $centres $i] [lindex $members $i]]
    }
  }
  return $clusters
}

set cluster_size 12
set dbu [$block getDbUnitsPerMicron]
set buffer_index 0
foreach net $split_nets {
  set name [$net getName]
  set pins [load_pins $net]
  set count [expr {int(ceil([llength $pins] / double($cluster_size)))}]
  set clusters [cluster_loads $pins $count]
  puts "net $name: [llength $pins] loads in [llength $clusters] clusters"
  foreach cluster $clusters {
    lassign $cluster centre group
    set load_names {}
    foreach point $group {
      set iterm [lindex $point 0]
      lappend load_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    insert_buffer -net $name -load_pins [get_pins $load_names] -buffer_cell BUFx4f_ASAP7_75t_SL \
      -buffer_name fanout_buffer_$buffer_index -net_name fanout_net_$buffer_index \
      -location [list [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]]
    incr buffer_index
  }
}
puts "inserted $buffer_index fanout buffers"

set ::timing_stage 6_0_eco3_split
source $::env(JDE_ROOT)/flow/report_timing.tcl

# electrical repair
# the slew margin covers the routed wires of the split nets, which the placement estimate gives short
repair_design -slew_margin 20 -cap_margin 10 -verbose

# timing repair
# every net is routed again after the round, so every kind of move is allowed. the setup margin
# covers the difference between placement estimates and extraction after routing (the first round
# lost 72 ps on the grant paths, behind a long wire that the split now shortens), and the hold
# margin the 4 to 6 ps that flat timing of the top reads worse
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 14 -setup_margin 5 -verbose

set ::timing_stage 6_0_eco3_repaired
source $::env(JDE_ROOT)/flow/report_timing.tcl

# the new cells join the supplies before the router sees them
global_connect

# legalize the new and resized cells
# every cell that kept its master and place is locked, so that only the cells of the round move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original_cells $name]
      && [dict get $original_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
puts "locked [llength $locked] of [llength [$block getInsts]] cells"
detailed_placement
foreach entry $locked {
  [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
check_placement -verbose

# global route of the changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco3_congestion.rpt

# every wire goes, clock nets included, and flow/eco_route.tcl routes every net from the
# guides that the incremental global route left (runs/lane_eco.rst)
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "rerouting $rerouted nets"
write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
