source $::env(SCRIPTS_DIR)/load.tcl
set database $::env(CHECK_DB)
load_design $database [file tail [lindex [find_sdc_file $database] 1]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(DESIGN_NAME)
set limit [dict get {jde_lane 8.0 jde_top 10.0} $level]

# repair_timing -hold names each buffer holdN inside the driver's module, so the name is matched after
# the last slash. its summary line reports fewer buffers than it places, so they are counted here.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [lindex [split [$inst getName] /] end]] &&
      [regexp {^(BUF|HB)\w*_ASAP7_75t_} [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

if {$cell_area == 0} {
  puts "FAIL  hold_buffer_area: no standard cells in $database"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
puts [format "%-4s  hold_buffer_area %s %.2f%% against %.0f%% (%d buffers, %.2f of %.2f um2)" \
  $verdict $level $share $limit $hold_count $hold_area $cell_area]
if {$verdict ne "pass"} {
  exit 1
}
