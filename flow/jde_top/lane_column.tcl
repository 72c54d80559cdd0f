# lane column
# the channels between the lanes have no rows and carry wires only, so the placer is kept out of the
# whole column, where the detailed placer could not reach a row from a channel. the blockage is made
# after the macro placement step, whose area check would count the lanes twice.
set block [ord::get_db_block]
set x_min 1e12; set y_min 1e12; set x_max -1e12; set y_max -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "jde_lane"} {
    continue
  }
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
if {$x_max < $x_min} {
  utl::error FLW 915 "no lane instance found"
}
odb::dbBlockage_create $block [expr {int($x_min)}] [expr {int($y_min)}] [expr {int($x_max)}] [expr {int($y_max)}]
