# pin order file
# write_pin_order writes one line for each signal pin of the block: its edge, layer, the centre
# of its shape in um from the die's lower left corner, and its name. pins are listed edge by edge
# (west, north, east, south), west and east from south to north, north and south from west to
# east. it is called by each level's pin script once the pins are placed, and stops on a pin that
# has no shape or that does not touch the die's edge.
proc write_pin_order {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      utl::error FLW 960 "pin $name has no shape"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
      set edge west
      set key [$box yMin]
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
      set key [$box yMin]
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
      set key [$box xMin]
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
      set key [$box xMin]
    } else {
      utl::error FLW 961 "pin $name does not touch the die's edge"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend rows [list [lsearch {west north east south} $edge] $key $edge $layer $x $y $name]
  }
  set out [open $path w]
  puts $out "# pin order of [$block getName], written by flow/pin_order.tcl from the placed pins"
  puts $out "# die [expr {double([$die xMax] - [$die xMin]) / $dbu}] by [expr {double([$die yMax] - [$die yMin]) / $dbu}] um"
  puts $out "# edge layer x_um y_um pin"
  foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    lassign $row - - edge layer x y name
    puts $out [format "%s %s %.3f %.3f %s" $edge $layer $x $y $name]
  }
  close $out
  utl::info FLW 962 "wrote the order of [llength $rows] pins to $path"
}
