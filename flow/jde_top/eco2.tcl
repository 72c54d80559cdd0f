source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# second top ECO round: useful skew
# the routed top of the first round misses setup at SS by up to 21.8 ps on 18 endpoints: the grants
# into lane 7, whose input setup the lane views of the lane's fifth round shorten, the bin path's
# access_rdata and the CDR loop's pd_total from lane 7 (runs/top_eco.rst). global routes read the
# access_rdata paths 50 to 60 ps better than their routed wires, so the repairs on them did not see
# these misses. this round reads the new lane views, delays the clock of each top register that
# captures such a path by a chain of buffers beside it, as far as its launch paths allow, repairs on
# the extracted wires and routes every net globally; flow/jde_top/eco_grt.tcl repairs again on those
# routes, and flow/eco_route.tcl routes every net in detail.

# fillers go ahead of any parasitics (EST-0104)
remove_fillers

# parasitics
# placement estimates come first, so that the nets that the round changes are estimated again while
# the others keep their extracted values. one extraction serves both corners.
define_process_corner -ext_model_index 0 X
estimate_parasitics -placement
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_0_eco2_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_eco2_before.spef
}

# constraints, read once the tree exists. the flow's constraints leave scan_en and test_mode free,
# so shift paths and functional paths are repaired together.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set ::timing_stage 6_0_eco2_before
source $::env(JDE_ROOT)/flow/report_timing.tcl

# cells before the round
set original_cells [dict create]
foreach inst [$block getInsts] {
  dict set original_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# arrival of core_clk's rising edge at a pin at one corner, the mean of its early and late paths
proc corner_arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] end]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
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

# slacks of paths come in the constraints' unit, ps
proc worst_slack_ps {paths} {
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

sta::worst_slack_cmd max

# the registers of core_clk and their arrivals
set arrivals [dict create]
set db_insts [dict create]
set latest -1e9
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set slow [corner_arrival $pin core_clk slow]
  set fast [corner_arrival $pin core_clk fast]
  if {$slow eq "" || $fast eq ""} {
    continue
  }
  # keyed by the timer's name, since the database escapes the brackets of bus registers
  set name [get_property $pin full_name]
  regsub {/[^/]+$} $name {} name
  dict set arrivals $name [list $slow $fast]
  dict set db_insts $name $inst
  set latest [expr {max($latest, $slow)}]
}
if {![dict size $arrivals]} {
  utl::error FLW 962 "no core_clk register has an arrival"
}
set latest_fast -1e9
set earliest 1e9
set earliest_fast 1e9
dict for {name times} $arrivals {
  set earliest [expr {min($earliest, [lindex $times 0])}]
  set latest_fast [expr {max($latest_fast, [lindex $times 1])}]
  set earliest_fast [expr {min($earliest_fast, [lindex $times 1])}]
}
puts [format "core_clk: %d registers, arrivals %.1f to %.1f ps at SS and %.1f to %.1f ps at FF" \
  [dict size $arrivals] $earliest $latest $earliest_fast $latest_fast]

# wanted delays
# a register on a path that misses setup, or within 10 ps of it, wants its deficit and 20 ps more.
# the top's registers spread over more than the lanes', and the round moves none for the spread
# alone.
set setup_margin 20.0
set wanted [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                -slack_max 10] {
  set pin [get_property $path endpoint]
  # the register is the pin's name less its last part; output ports match no register
  set name [get_property $pin full_name]
  regsub {/[^/]+$} $name {} name
  if {![dict exists $arrivals $name]} {
    continue
  }
  set want [expr {$setup_margin - [get_property $path slack]}]
  if {![dict exists $wanted $name] || [dict get $wanted $name] < $want} {
    dict set wanted $name $want
  }
}
puts "[dict size $wanted] registers want a later clock"

# allowed delays
# a register's launch paths keep 15 ps of setup slack, and its arrival stays within 5 ps of the
# latest register's at SS, so that the spread grows by 5 ps at most
set launch_margin 15.0
set stage_delay 15.0
set chains [dict create]
set refused 0
dict for {name want} $wanted {
  set clock_pin [get_pins [string map {[ \\[ ] \\]} $name]/CLK]
  set launch [worst_slack_ps [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]]
  lassign [dict get $arrivals $name] slow fast
  set allowed [expr {min($launch - $launch_margin, $latest + 5.0 - $slow)}]
  set delay [expr {min($want, $allowed)}]
  set stages [expr {int(ceil($delay / $stage_delay - 0.2))}]
  while {$stages > 0 && $stages * $stage_delay > $allowed} {
    incr stages -1
  }
  puts [format "  %s: arrival %.1f ps SS %.1f ps FF, wants %.1f ps, launch slack %.1f ps, %d stages" \
    $name $slow $fast $want $launch $stages]
  if {$stages <= 0} {
    incr refused
    continue
  }
  dict set chains $name $stages
}
puts "[dict size $chains] registers get a delay chain, $refused get none"

if {[info exists ::env(ECO_DRY)]} {
  exit 0
}

# chains
# each register gets its own chain of BUFx2 beside it, between its leaf net and its clock pin
set buffers 0
dict for {name stages} $chains {
  set inst [dict get $db_insts $name]
  set box [$inst getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set iterm [$inst findITerm CLK]
    insert_buffer -net [[$iterm getNet] getName] -load_pins [get_pins [string map {[ \\[ ] \\]} $name]/CLK] \
      -buffer_cell BUFx2_ASAP7_75t_L -buffer_name skew_delay_$buffers -net_name skew_delay_$buffers \
      -location $location
    # the tool may number the new net's name, so the net is taken from the clock pin
    [[$inst findITerm CLK] getNet] setSigType CLOCK
    incr buffers
  }
}
puts "inserted $buffers clock delay buffers"

set ::timing_stage 6_0_eco2_skewed
source $::env(JDE_ROOT)/flow/report_timing.tcl

# electrical repair, with the flow's margins
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

# timing repair
# every net is routed again after the round, so every kind of move is allowed. the setup margin
# covers the difference between placement estimates of the changed nets and their extraction after
# routing, and the hold margin the same at FF.
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 12 -setup_margin 5 -verbose

set ::timing_stage 6_0_eco2_repaired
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
global_route -congestion_report_file $::env(REPORTS_DIR)/6_0_eco2_congestion.rpt {*}$route_args

write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
