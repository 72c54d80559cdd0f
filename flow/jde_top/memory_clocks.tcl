# early memory tap
# each memory's clock pins get a driver of their own beside the memory, fed from the net two buffers
# above the leaf that clocks the register nearest to it, about 60 ps ahead of the bank registers. that
# meets the memory's 50 ps input hold without hold buffers and gives the read path the time back.
# the two pins load 50 fF, which a tree net could not take without losing its slew.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps_up 2
set memory_driver [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set driven {}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] memory_x memory_y

  # nearest register on the memory's clock tree
  set nearest ""
  set nearest_distance 1e12
  set nets [list [$block findNet $net_name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[$master isSequential] && ![$master isBlock]} {
        lassign [$sink getLocation] x y
        set distance [expr {abs($x - $memory_x) + abs($y - $memory_y)}]
        if {$distance < $nearest_distance} {
          set nearest_distance $distance
          set nearest $iterm
        }
      } elseif {[string match "BUF*" [$master getName]] || [string match "clkbuf*" [$sink getName]]} {
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 911 "no register on the clock tree of $inst_name/$pin_name"
  }

  # walk up from the register's leaf net
  set tap [$nearest getNet]
  for {set level 0} {$level < $taps_up} {incr level} {
    set driver [clock_driver $tap]
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      break
    }
    set tap [[$driver findITerm A] getNet]
  }
  if {![dict exists $driven $inst_name]} {
    set box [[$inst findITerm $pin_name] getBBox]
    set driver [odb::dbInst_create $block $memory_driver ${inst_name}_clock_driver]
    set output [odb::dbNet_create $block ${inst_name}_clock]
    $output setSigType CLOCK
    [$driver findITerm A] connect $tap
    [$driver findITerm Y] connect $output
    $driver setLocation [expr {[$box xMin] - 2 * $dbu}] [$box yMin]
    $driver setPlacementStatus PLACED
    dict set driven $inst_name $output
    utl::info FLW 912 "$inst_name clock driver on [$tap getName], $level buffers above [[$nearest getInst] getName]"
  }
  [$inst findITerm $pin_name] connect [dict get $driven $inst_name]
}
