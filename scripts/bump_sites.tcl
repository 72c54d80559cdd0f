# feed points of the top's supply mesh at its bump sites, printed as signoff's [power] sources.
# the sites lie on a 50 um pitch for each rail, VSS half a pitch east of VDD, with one more site of
# each rail over the centre of every memory group. each site is a bump pad of 20 um square, which
# moves east or west onto the nearest M9 strap of its net where it covers none. the pad feeds every
# M9 strap of its net under it, so the points lie along each such strap's centre line, 2 um apart
# (signoff feeds a square of the strap's width at each point).
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set pitch 50.0

# memory groups, four memories each in instance order
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    lappend memories [list $index $inst]
  }
}
set memories [lmap entry [lsort -integer -index 0 $memories] {lindex $entry 1}]
if {[llength $memories] != 20} {
  utl::error FLW 920 "[llength $memories] memories found, 20 expected"
}
set group_centres {}
for {set group 0} {$group < 5} {incr group} {
  set x_min 1e12; set y_min 1e12; set x_max -1e12; set y_max -1e12
  foreach inst [lrange $memories [expr {4 * $group}] [expr {4 * $group + 3}]] {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  lappend group_centres [list [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}]]
}

set lines {}
foreach {net offset} {VDD 0.0 VSS 0.5} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $straps]} {
    utl::error FLW 921 "$net has no M9 strap"
  }

  set sites $group_centres
  for {set y [expr {$pitch / 2}]} {$y < $height} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$pitch * (0.5 + $offset)}]} {$x < $width} {set x [expr {$x + $pitch}]} {
      lappend sites [list $x $y]
    }
  }

  set points {}
  set half [expr {round(10.0 * $dbu)}]
  set step [expr {round(2.0 * $dbu)}]
  foreach site $sites {
    lassign $site x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    # the straps under the pad, and the nearest one for a pad that covers none
    set under {}
    set nearest {}
    set nearest_distance 1e18
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if {$x2 > $x - $half && $x1 < $x + $half && $y2 > $y - $half && $y1 < $y + $half} {
        lappend under $strap
      }
      set distance [expr {abs(($x1 + $x2) / 2.0 - $x)}]
      if {$y2 > $y && $y1 < $y && $distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $strap
      }
    }
    if {![llength $under]} {
      if {![llength $nearest]} {
        utl::error FLW 922 "no M9 strap of $net near the site at [expr {$x / $dbu}] [expr {$y / $dbu}]"
      }
      set x [expr {([lindex $nearest 0] + [lindex $nearest 2]) / 2}]
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        if {$x2 > $x - $half && $x1 < $x + $half && $y2 > $y - $half && $y1 < $y + $half} {
          lappend under $strap
        }
      }
    }
    foreach strap $under {
      lassign $strap x1 y1 x2 y2
      set px [expr {($x1 + $x2) / 2}]
      for {set py [expr {max($y - $half, $y1) + $step / 2}]} {$py <= min($y + $half, $y2) - $step / 2} {incr py $step} {
        lappend points [format {["M9", %.3f, %.3f]} [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
      }
    }
  }
  lappend lines "sources.$net = \[[join [lsort -unique $points] {, }]\]"
}

# the lines run to some 60,000 characters, which the tool's console breaks up, so they go to a file
set file [open $::env(BUMP_OUT) w]
puts $file [join $lines \n]
close $file
