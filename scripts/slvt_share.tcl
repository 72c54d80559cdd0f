source $::env(SCRIPTS_DIR)/load.tcl
set database $::env(CHECK_DB)
load_design $database [file tail [lindex [find_sdc_file $database] 1]]

set block [ord::get_db_block]
set level $::env(DESIGN_NAME)
set limit 32.0

# fill, decap and tap cells carry no logic and are left out of both counts
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "FAIL  slvt_share: no standard cells in $database"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
puts [format "%-4s  slvt_share %s %.2f%% against %.0f%% (%d of %d cells)" $verdict $level $share $limit $slvt $cells]
if {$verdict ne "pass"} {
  exit 1
}
