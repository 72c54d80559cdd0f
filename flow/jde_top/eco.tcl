source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# top ECO round
# the routed top misses setup at SS on the bin path and the grants, hold in shift at FF on the link
# FIFO's Gray pointers into their synchronizers, and the port-register skew of core_clk at SS
# (runs/top_run10.rst). this round repairs them with the routed top's extracted parasitics and routes
# every net globally, flow/jde_top/eco_grt.tcl repairs again on those routes, and flow/eco_route.tcl
# routes every net in detail, the one order of routing that has completed on a routed database of
# this flow (runs/top_eco.rst, runs/lane_eco.rst).

# fillers go ahead of any parasitics (EST-0104)
remove_fillers

# parasitics
# placement estimates come first, so that the nets that the round changes are estimated again while
# the others keep their extracted values. one extraction serves both corners: read so, the routed
# top gives sign-off's -69.3 ps of setup at SS and -37.3 ps of shift hold at FF.
define_process_corner -ext_model_index 0 X
estimate_parasitics -placement
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_0_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_eco_before.spef
}

# constraints, read once the tree exists. the flow's constraints leave scan_en and test_mode free,
# so shift paths and functional paths are repaired together.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set ::timing_stage 6_0_eco_before
source $::env(JDE_ROOT)/flow/report_timing.tcl

# cells before the round
set original_cells [dict create]
foreach inst [$block getInsts] {
  dict set original_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# core_clk at the port registers
# the registers that a port reaches or that reach a port should see core_clk within 50 ps of the
# registers' mean arrival at each corner, since the port budgets count from that mean. in run 10 six
# of them, the worst in the NEQ engine's sums, saw it up to 57.2 ps early at SS. each port register more
# than 45 ps early gets a buffer of its own on its clock pin, beside it, which delays it by about
# 15 ps at SS.
proc slow_arrival {pin clock} {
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

# the port registers are found through the netlist: forward from each data input port and back
# from each output port through combinational cells, to a register's D pin or from its output. the
# clock, scan enable and test mode ports are left out, since they reach registers only through clock
# pins or under case analysis in func.
proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc is_leaf_cell {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE"}]
}

set port_cells [dict create]
set seen [dict create]
set frontier {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [regexp {clk|^scan_en$|^test_mode$} $name]} {
    continue
  }
  if {[$bterm getNet] ne "NULL"} {
    lappend frontier [$bterm getNet]
  }
}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_leaf_cell $inst]} {
        continue
      }
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set port_cells [$inst getName] 1
        }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
  }
  set frontier $next
}
set seen [dict create]
set frontier {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend frontier [$bterm getNet]
  }
}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_leaf_cell $inst]} {
        continue
      }
      if {[is_register $inst]} {
        dict set port_cells [$inst getName] 1
        continue
      }
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL" && ![[$in getNet] isSpecial]} {
          lappend next [$in getNet]
        }
      }
    }
  }
  set frontier $next
}

sta::worst_slack_cmd max
set arrivals [dict create]
dict for {name unused} $port_cells {
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq ""} {
    continue
  }
  # registers on other clocks have no core_clk arrival and drop out here
  set arrival [slow_arrival $pin core_clk]
  if {$arrival ne ""} {
    dict set arrivals $name $arrival
  }
}
if {![dict size $arrivals]} {
  utl::error FLW 960 "no core_clk port register has an arrival at the slow corner"
}
# the mean is that of every core_clk register, from which the constraints count the port budgets
set mean [mean_clock_arrival core_clk slow]
puts [format "core_clk port registers: %d, mean arrival of the registers %.1f ps at SS" [dict size $arrivals] $mean]
set delayed 0
dict for {name arrival} $arrivals {
  if {$arrival > $mean - 45.0} {
    continue
  }
  set inst [$block findInst $name]
  set iterm [$inst findITerm CLK]
  set box [$inst getBBox]
  puts [format "delaying the clock of %s, %.1f ps against the mean" $name [expr {$arrival - $mean}]]
  insert_buffer -net [[$iterm getNet] getName] -load_pins [get_pins $name/CLK] \
    -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_clock_delay_$delayed \
    -net_name port_clock_delay_$delayed \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  # the tool may number the new net's name, so the net is taken from the clock pin
  [[$inst findITerm CLK] getNet] setSigType CLOCK
  incr delayed
}
puts "$delayed port registers get a clock delay buffer"

# electrical repair, with the flow's margins
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

# timing repair
# every net is routed again after the round, so every kind of move is allowed. the setup margin
# covers the difference between placement estimates of the changed nets and their extraction after
# routing. the hold margin covers the same at FF, where the shift paths into the link FIFO's
# synchronizers are the worst.
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 12 -setup_margin 5 -verbose

set ::timing_stage 6_0_eco_repaired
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

# wires
# every wire goes, clock nets included, since the global router skips a net that has wires
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "rerouting $rerouted nets"

# global routes
# the repairs run with the global router closed. with it open, setup repair stopped in its first
# pass on a global route that missed a pin (GRT-0703), also with the global routes made anew in the
# session. every net is therefore routed globally again here.
source $::env(FASTROUTE_TCL)
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
set route_args $::env(GLOBAL_ROUTE_ARGS)
append_env_var route_args ENABLE_RESISTANCE_AWARE -resistance_aware 0
global_route -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt {*}$route_args

write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
