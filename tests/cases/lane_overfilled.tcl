# unplaced buffers that raise the lane's cell area to 75% of its core, beyond the floorplan's 58% and its margin
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_DB) [file tail [lindex [find_sdc_file $::env(CHECK_DB)] 1]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set count [expr {int(ceil((0.75 * $core_area - $cell_area) / $buffer_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer overfill$index
}
global_connect
puts "added $count buffers"

file mkdir $::env(CASE_DIR)
write_db $::env(CASE_DIR)/[file tail $::env(CHECK_DB)]
file copy -force [lindex [find_sdc_file $::env(CHECK_DB)] 1] $::env(CASE_DIR)/
