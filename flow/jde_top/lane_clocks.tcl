# lane clock taps
# each lane's clock pins join the top's register tree at the net whose arrival, with the wire to the
# lane, comes nearest to the top registers' mean arrival less the lane's own insertion from its
# timing view. the lane's registers then see the clock with the top's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wire_ps_per_um 0.3

# the lane's insertion at the slow corner, midway between its shortest and longest clock path
proc lane_insertion {library pin} {
  set text [read [set file [open $library]]]
  close $file
  if {![regexp "pin\\(\"$pin\"\\) \\{(.*?)\\n    \\}" $text -> body] ||
      ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $body -> early] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $body -> late]} {
    utl::error FLW 940 "no clock tree path for $pin in $library"
  }
  return [expr {($early + $late) / 2.0}]
}

proc slow_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $arrival
}

set library $::env(MACRO_COPIES)/jde_lane_slow.lib
array unset register_mean
sta::worst_slack_cmd max

foreach entry $::lane_clock_pins {
  lassign $entry inst_name pin_name net_name clock
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  # each mean walks every register's clock paths, so it is taken once per clock
  if {![info exists register_mean($clock)]} {
    set register_mean($clock) [mean_clock_arrival $clock slow]
  }
  set target [expr {$register_mean($clock) - [lane_insertion $library $pin_name]}]

  # nets of the register tree, through its buffers
  set best ""
  set best_cost 1e12
  set nets [list [$block findNet $net_name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal] || ![string match BUF* [[[$sink getInst] getMaster] getName]]} {
        continue
      }
      set output [[$sink getInst] findITerm Y]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      lappend nets [$output getNet]
      set arrival [slow_arrival [get_pins -quiet [[$sink getInst] getName]/Y] $clock]
      if {$arrival eq ""} {
        continue
      }
      lassign [[$sink getInst] getLocation] x y
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      set cost [expr {abs($arrival + $wire_ps_per_um * $distance - $target) + max(0.0, $distance - 80.0)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list [$output getNet] $arrival $distance]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "no tap found for $inst_name/$pin_name"
  }
  lassign $best tap arrival distance
  $iterm connect $tap
  utl::info FLW 942 [format "%s/%s on %s: %.1f ps at the tap, %.0f um away, target %.1f ps" \
    $inst_name $pin_name [$tap getName] $arrival $distance $target]
}
