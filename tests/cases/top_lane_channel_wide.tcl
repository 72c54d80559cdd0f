# lanes 4 to 7 moved 10 um north, so the channel between lanes 3 and 4 is about 13 um against the limit of 12
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_DB) [file tail [lindex [find_sdc_file $::env(CHECK_DB)] 1]]

set block [ord::get_db_block]
set shift [expr {10 * [$block getDbUnitsPerMicron]}]
foreach lane {4 5 6 7} {
  set inst [$block findInst u_lane_$lane]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  set origin [$inst getLocation]
  $inst setLocation [lindex $origin 0] [expr {[lindex $origin 1] + $shift}]
  $inst setPlacementStatus $status
}

file mkdir $::env(CASE_DIR)
write_db $::env(CASE_DIR)/[file tail $::env(CHECK_DB)]
file copy -force [lindex [find_sdc_file $::env(CHECK_DB)] 1] $::env(CASE_DIR)/
