source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fifth lane ECO round: useful skew
# the routed lane of the fourth round misses setup at SS by up to 21.1 ps on 58 endpoints, all in
# the queue: the grant inputs reach head_age, bin_req_age, column_rank and open_columns through about
# 770 ps of logic after their 150 ps budget. those registers take core_clk about 50 ps before the
# registers' mean arrival, and their own launch paths have 34 to 750 ps to spare. the earliest
# registers of the tree also set the skew of core_clk, 109.0 ps at SS and 100.5 ps at FF against
# 100 ps (runs/lane_eco.rst). this round delays the clock of each such register by a short chain of
# buffers beside it, as far as its launch paths allow, then repairs hold and setup and routes every
# net again from its guides (flow/eco_route.tcl).

# fillers go ahead of any parasitics (EST-0104)
remove_fillers

# parasitics
# placement estimates come first, so that the nets that the round changes are estimated again while
# the others keep their extracted values
define_process_corner -ext_model_index 0 X
estimate_parasitics -placement
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_0_eco5_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_eco5_before.spef
}

# constraints, read after the parasitics, since the port budgets count from the mean clock arrival
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set ::timing_stage 6_0_eco5_before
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
  utl::error FLW 961 "no core_clk register has an arrival"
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
# a register more than 92 ps before the latest one at either corner wants to move up to that line,
# so that the tree's spread falls under 100 ps.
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
set setup_registers [dict size $wanted]
set skew_line 92.0
dict for {name times} $arrivals {
  lassign $times slow fast
  # the buffers delay about two thirds as much at FF as at SS
  set want [expr {max($latest - $skew_line - $slow, 1.5 * ($latest_fast - $skew_line - $fast))}]
  if {$want <= 0} {
    continue
  }
  set want [expr {$want + 4.0}]
  if {![dict exists $wanted $name] || [dict get $wanted $name] < $want} {
    dict set wanted $name $want
  }
}
puts "[dict size $wanted] registers want a later clock, $setup_registers of them for setup"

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

if {[info exists ::env(ECO5_DRY)]} {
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

set ::timing_stage 6_0_eco5_skewed
source $::env(JDE_ROOT)/flow/report_timing.tcl

global_route -start_incremental

# electrical repair, with the third round's margins
repair_design -slew_margin 20 -cap_margin 10 -verbose

# timing repair
# every net is routed again after the round, so every kind of move is allowed. the setup margin
# covers the difference between estimates of the changed nets and their extraction after routing,
# and the hold margin the 4 to 6 ps that flat timing of the top reads worse
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 14 -setup_margin 5 -verbose

set ::timing_stage 6_0_eco5_repaired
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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco5_congestion.rpt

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
