source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# fillers are removed ahead of any parasitics, since removing them later leaves the estimator
# inconsistent and stops repair_design (EST-0104)
remove_fillers

# parasitics
# one set of extraction rules serves both corners. placement estimates come first, so that the nets
# that the repairs change are estimated again while the others keep their extracted values.
proc read_extracted_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

define_process_corner -ext_model_index 0 X
estimate_parasitics -placement
read_extracted_parasitics $::env(OBJECTS_DIR)/6_0_eco_before.spef

# constraints
# the lane's own constraints, read once the tree exists, so the port budgets count from the mean
# clock arrival of the routed tree
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set ::timing_stage 6_0_eco_before
source $::env(JDE_ROOT)/flow/report_timing.tcl

# cells before the repairs
set original_cells [dict create]
foreach inst [$block getInsts] {
  dict set original_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# open the routing
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# electrical repair
repair_design -slew_margin 10 -cap_margin 10 -verbose

# port buffers
# the chain ends reach their ports with no buffer between, and buffer_ports leaves
# the scan ports out, so each gets a buffer beside its pin
foreach port [get_ports scan_out*] {
  set bterm [$block findBTerm [get_full_name $port]]
  set index [string trim [string range [$bterm getName] [string first \[ [$bterm getName]] end] {[]}]
  set location [$bterm getFirstPinLocation]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name scan_out_buffer_$index -net_name scan_out_$index \
    -location [list [expr {[lindex $location 1] / 1000.0}] [expr {[lindex $location 2] / 1000.0}]]
}

# timing repair
# the margins cover the difference between the placement estimates of the changed nets and their
# extraction after routing, and at fast hold the 4 to 6 ps that flat timing of the top reads worse
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 16 -setup_margin 5 -verbose

set ::timing_stage 6_0_eco_repaired
source $::env(JDE_ROOT)/flow/report_timing.tcl

# the new cells join the supplies before the router sees them
global_connect

# legalize the new and resized cells
# every cell that kept its master and place is locked, so that only the cells of the repair move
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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

# reroute every net
# in a new session the router mixed the kept wiring with the new badly (over a million violations
# halfway through its first pass), and clock nets that kept their wires lost pins that legalization
# had moved or resized (DRT-0206). every wire therefore goes, and the router works from the guides
# that the incremental global route left. the wires go after that global route, which would otherwise
# route every net again (it had not ended after an hour).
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
