# clock muxes
# global placement put the muxes' gates beside the tree's root and beside the scan clock's tree, up
# to 260 um from their ports, and the inverted test_mode then ran that far from an INVx1 with 766.9 ps
# of slew (runs/top_run12.rst). the gates of each mux go beside its clock port in the north strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [[$block getDieArea] yMax]

foreach {mux port} {u_core_clock_mux core_clk u_ctl_clock_mux ctl_clk} {
  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set y [expr {$die_top - round(4.0 * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "${mux}/*" [$inst getName]]} {
      $inst setLocation [expr {$x + $count * round(1.0 * $dbu)}] $y
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 960 "no cells of $mux"
  }
  utl::info FLW 961 "$count cells of $mux beside the $port port"
}

source $::env(JDE_ROOT)/flow/scan_stitch.tcl
