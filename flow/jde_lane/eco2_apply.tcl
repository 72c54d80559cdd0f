source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set routed [routed_nets $block]

# threshold-voltage swaps
# the flavours of a cell share its layout, so each swap keeps its wires
set stream [open $::env(OBJECTS_DIR)/6_0_eco2_swaps.txt]
set swaps 0
foreach line [split [string trim [read $stream]] \n] {
  # names keep their escaped brackets, so the line is split as text and not read as a list
  lassign [split $line " "] name cell
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $cell]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "no cell $name or master $cell"
  }
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} before
  regsub {_ASAP7_75t_[A-Z]+$} $cell {} after
  if {$before ne $after} {
    error "$name would change its layout from [[$inst getMaster] getName] to $cell"
  }
  $inst swapMaster $master
  incr swaps
}
close $stream
if {[routed_nets $block] != $routed} {
  error "[expr {$routed - [routed_nets $block]}] nets lost their wires"
}
puts "$swaps swaps, $routed nets keep their wires"

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# timing after a new extraction
# the constraints are read after the parasitics, since the port budgets count from the mean clock
# arrival that they measure. read before them, the budgets gave -5.2 ps for -28.2 ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_0_eco2_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_eco2_after.spef
}

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

set ::timing_stage 6_0_eco2_routed
source $::env(JDE_ROOT)/flow/report_timing.tcl
