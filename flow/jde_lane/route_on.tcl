source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_1.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# nets in violation
# the router keeps every wire that it reads from the database and reroutes none of them, so the
# wires of each net that a violation report names are destroyed, and the router routes those nets
# again from their guides among the wires that stay
proc destroy_violating_nets {block report_file} {
  set report [open $report_file]
  set names {}
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set names $name 1
        }
      }
    }
  }
  close $report
  set destroyed 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 970 "net $name of $report_file is not in the lane"
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 971 "destroyed the wires of $destroyed of the [dict size $names] nets in $report_file"
  return $destroyed
}

# second round
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set route_args [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(ROUTE_ON_END_ITERATION) -verbose 1]
set source_report $::env(REPORTS_DIR)/5_route_drc_1.rpt
for {set pass 1} {$pass <= $::env(ROUTE_ON_ROUNDS)} {incr pass} {
  if {![destroy_violating_nets $block $source_report]} {
    break
  }
  file delete $drc_report
  detailed_route {*}$route_args
  if {![file exists $drc_report]} {
    close [open $drc_report w]
  }
  file copy -force $drc_report $::env(REPORTS_DIR)/5_route_drc_2_$pass.rpt
  set source_report $::env(REPORTS_DIR)/5_route_drc_2_$pass.rpt
}

# antennas
set antenna_round 0
while {[check_antennas] && $antenna_round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_round
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

if {![design_is_routed]} {
  error "the lane has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
