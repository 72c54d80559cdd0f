source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# parasitics
define_process_corner -ext_model_index 0 X
estimate_parasitics -placement
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_0_eco2_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_eco2_before.spef
}

# constraints
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set ::timing_stage 6_0_eco2_before
source $::env(JDE_ROOT)/flow/report_timing.tcl

# cells before the round
set original_cells [dict create]
foreach inst [$block getInsts] {
  dict set original_cells [$inst getName] [[$inst getMaster] getName]
}

# setup repair by threshold-voltage swaps
# a round that split the grant fan-out and rerouted only the changed nets could not be routed. the
# detailed router reported over 780,000 violations a third of the way through its first pass, with
# 3,415 nets rerouted and with 166 alike, so this round keeps every wire. the margin leaves room
# for the 4 to 6 ps that flat timing of the top reads worse.
# the global router must be open during the repair, or the first swap crashes in its callback
# (GlobalRouter::addDirtyNet). closing it removed the wires of 3,579 nets, so this session only
# lists the swaps, and flow/jde_lane/eco2_apply.tcl makes them on the routed database.
global_route -start_incremental
repair_timing -setup -setup_margin 20 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -repair_tns 100 -verbose

set ::timing_stage 6_0_eco2_repaired
source $::env(JDE_ROOT)/flow/report_timing.tcl

# swaps
set swaps [open $::env(OBJECTS_DIR)/6_0_eco2_swaps.txt w]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original_cells $name]} {
    error "new cell $name, and the round routes nothing"
  }
  set cell [dict get $original_cells $name]
  set master [[$inst getMaster] getName]
  if {$master ne $cell} {
    puts $swaps "$name $master"
    incr changed
  }
}
close $swaps
puts "$changed threshold-voltage swaps"
