# supply connectivity after the power grid is built
# every supply net must reach the supply pins of each fixed instance (lanes, memories, taps) from
# the grid's top layer; the logic is not placed yet, so -floorplanning leaves it out. the flow's
# own check of the grid is switched off, and its final report finds a macro off the grid only
# after routing, so the grid is checked here and the floorplan stops on a supply that fails.
set block [ord::get_db_block]
set failed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[catch {check_power_grid -floorplanning -net $name} message]} {
    puts "supply check: $name fails: $message"
    lappend failed $name
  } else {
    puts "supply check: $name connected"
  }
}
if {[llength $failed] > 0} {
  error "supply nets not connected to the grid: $failed"
}
