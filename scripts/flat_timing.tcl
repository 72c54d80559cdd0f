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
# a file name may hold %s for the corner as sign-off names it (SS, TT, FF). a missing file does not
# stop the run, so that timing can be read before routing, but it fails the check.
set spef_corner [dict get {slow SS fast FF typical TT} $corner]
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

# the lanes' own exceptions
# in functional mode a lane bounds scan data through its lockup latches by one core_clk cycle without
# a hold check (constraints/jde_lane_scan.sdc). the top's constraints name only the top's latches.
if {$mode eq "func"} {
  set lane_lockup_outputs [get_pins -quiet u_lane_*/scan_chain_*_lockup_*/Q]
  if {[llength $lane_lockup_outputs] != 2 * [llength $lanes]} {
    puts "FAIL  flat_timing $mode $corner: [llength $lane_lockup_outputs] lockup latch outputs in the lanes, [expr {2 * [llength $lanes]}] expected"
    exit 1
  }
  set_max_delay 1000 -ignore_clock_latency -through $lane_lockup_outputs
  set_false_path -hold -through $lane_lockup_outputs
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

# drivers without parasitics
# a driver whose net has no load cannot change any path (the tree's dummy loads, buffers left
# unloaded by repair), so only drivers with loads count against the check
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set unloaded 0
set listing [open $::env(JDE_ROOT)/build/flat_timing/$mode-$corner.parasitics w]
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {[llength $net] && $net ne "NULL"} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
  } elseif {[llength [get_ports -quiet $name]]} {
    # an input port always drives the design
    set loads 1
  } else {
    puts "FAIL  flat_timing $mode $corner: unannotated driver $name not found"
    exit 1
  }
  if {$loads} {
    incr unannotated
    puts $listing "$name $loads loads"
  } else {
    incr unloaded
  }
}
close $listing
set listed 0
foreach {match count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation] {
  incr listed $count
}
if {![string match "Found *" [string trim $annotation]] || $listed != $unannotated + $unloaded} {
  puts "FAIL  flat_timing $mode $corner: the annotation report could not be read"
  exit 1
}
set verdict [expr {$unannotated == 0 && ![llength $missing] ? "pass" : "FAIL"}]
if {$verdict ne "pass"} {
  incr failures
}
puts [format "%-4s  flat_timing %s %s %d loaded drivers without parasitics (%d more drive no load)%s" $verdict $mode \
  $corner $unannotated $unloaded [expr {[llength $missing] ? ", no file [join $missing {, }]" : ""}]]

if {$failures} {
  exit 1
}
