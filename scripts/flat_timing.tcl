set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set failures 0

# the kit's views carry timing groups from output ports, which the timer ignores
suppress_msg 1212
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# the lane netlist defines jde_lane once, and the top's eight instances link to it
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design jde_top

set lanes [lsort [lmap inst [get_cells -filter "ref_name == jde_lane" u_lane_*] {get_name $inst}]]
if {[llength $lanes] != 8} {
  puts "FAIL  flat_timing $mode $corner: [llength $lanes] instances of jde_lane in the top netlist"
  exit 1
}

# parasitics
# a file name may hold %s for the corner as sign-off names it (SS, FF). a missing file does not
# stop the run, so that timing can be read before routing, but it fails the check.
set spef_corner [dict get {slow SS fast FF} $corner]
set top_spef [format $::env(TOP_SPEF) $spef_corner]
set lane_spef [format $::env(LANE_SPEF) $spef_corner]
set missing {}
if {[file exists $top_spef]} {
  read_spef $top_spef
} else {
  lappend missing $top_spef
}
if {[file exists $lane_spef]} {
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
} else {
  lappend missing $lane_spef
}

# constraints of the mode, as sign-off reads them
set ::clock_tree_built 1
foreach file [list jde_top_$mode.sdc jde_top.sdc jde_top_scan.sdc] {
  if {[catch {source $::env(JDE_ROOT)/constraints/$file} message]} {
    puts $::errorInfo
    error "$file: $message"
  }
}

foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set verdict [expr {$worst >= 0 ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    incr failures
  }
  puts [format "%-4s  flat_timing %s %s %s WNS %.1f ps TNS %.1f ps" $verdict $mode $corner $check $worst $total]
}

# worst paths
set report $::env(JDE_ROOT)/build/flat_timing/$mode-$corner.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $report
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

with_output_to_variable annotation {report_parasitic_annotation}
set unannotated 0
foreach {match count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation] {
  incr unannotated $count
}
set verdict [expr {$unannotated == 0 && ![llength $missing] ? "pass" : "FAIL"}]
if {$verdict ne "pass"} {
  incr failures
}
puts [format "%-4s  flat_timing %s %s %d drivers without full parasitics%s" $verdict $mode $corner $unannotated \
  [expr {[llength $missing] ? ", no file [join $missing {, }]" : ""}]]

if {$failures} {
  exit 1
}
