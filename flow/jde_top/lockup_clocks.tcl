# lockup latch clocks
# a chain's entry latch and the latch behind its lane are clocked by the lane's own scan_clk. the lane
# pins leave their nets before the tree is built, so these latches would keep a tree of their own from
# the port, whose leaves span two lanes each and break the clock slew limit. every lane's latches move
# to a driver of their own, fed from the net that feeds the lane's scan_clk pin driver, so they see
# scan_clk when the lane's pin does.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lockup_driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# lanes and their latches, from the chain listing of scan stitching
set lane_latches [dict create]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $listing line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    continue
  }
  if {[regexp {^lane (\S+) } $line -> lane_name]} {
    dict lappend lane_latches $lane_name scan_chain_${chain}_lockup_entry scan_chain_${chain}_lockup_0
  }
}
close $listing
if {![dict size $lane_latches]} {
  utl::error FLW 950 "the chain listing names no lane"
}

set old_nets {}
dict for {lane_name latch_names} $lane_latches {
  set lane [$block findInst $lane_name]
  set pin_net [[$lane findITerm scan_clk] getNet]
  set pin_driver [net_driver $pin_net]
  if {$pin_driver eq ""} {
    utl::error FLW 951 "$lane_name/scan_clk has no driver"
  }
  set feed [[[$pin_driver getInst] findITerm A] getNet]

  # driver at the middle of the lane's latches
  set latches {}
  set sum_x 0.0
  set sum_y 0.0
  foreach name $latch_names {
    set latch [$block findInst $name]
    if {$latch eq "NULL"} {
      utl::error FLW 952 "no lockup latch $name"
    }
    lappend latches $latch
    lassign [$latch getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $latches]
  set driver [odb::dbInst_create $block $lockup_driver_master scan_clk_lockup_driver_$lane_name]
  set output [odb::dbNet_create $block scan_clk_lockup_driver_${lane_name}_net]
  $output setSigType CLOCK
  [$driver findITerm A] connect $feed
  [$driver findITerm Y] connect $output
  $driver setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
  $driver setPlacementStatus PLACED

  foreach latch $latches {
    set clock_pin [$latch findITerm CLK]
    set old_net [$clock_pin getNet]
    if {$old_net ne "NULL" && [lsearch -exact $old_nets $old_net] < 0} {
      lappend old_nets $old_net
    }
    $clock_pin disconnect
    $clock_pin connect $output
  }
  utl::info FLW 953 "[llength $latches] lockup latches of $lane_name on scan_clk_lockup_driver_$lane_name"
}

# the tree that the latches leave
# its buffers, and the tree builder's dummy loads on its leaves, are removed back to the first net
# that still has other loads
set removed 0
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength [$net getBTerms]]} {
    continue
  }
  set dummies [lmap iterm $loads {
    if {![string match clkload* [[$iterm getInst] getName]]} continue
    set iterm
  }]
  if {[llength $dummies] != [llength $loads]} {
    continue
  }
  foreach iterm $dummies {
    odb::dbInst_destroy [$iterm getInst]
    incr removed
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set input_net [[[$driver getInst] findITerm A] getNet]
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL" && [lsearch -exact $old_nets $input_net] < 0} {
    lappend old_nets $input_net
  }
}
utl::info FLW 954 "$removed cells of the lockup latches' old tree removed"
