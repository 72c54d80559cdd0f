set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# clock branches in the order a chain passes them, named by their clock mux
set branch_order {u_adc_clock_mux u_core_clock_mux u_ctl_clock_mux}

# the first stage of every sync_cell, found by instance name. crossings rejects one that ends a
# chain, because its output would then leave the block.
set first_stage {(_sync|_report)/stage\\?\[0\\?\]}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the hardened block's pin that a net reaches through buffers
proc block_pin_behind {net} {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return $iterm
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set pin [block_pin_behind [[$inst findITerm Y] getNet]]
      if {$pin ne ""} {
        return $pin
      }
    }
  }
  return ""
}

# the clock mux or port behind a register, through buffers and clock gates
proc clock_branch {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [regsub {/[^/]*$} [$inst getName] {}]
    }
  }
}

# walk columns from the side where the chain enters, alternately north and south, so each step
# stays short
proc serpentine {cells entry_x} {
  if {[llength $cells] < 2} {
    return $cells
  }
  set xs [lsort -integer [lmap cell $cells {lindex $cell 1}]]
  set ys [lsort -integer [lmap cell $cells {lindex $cell 2}]]
  set area [expr {max(1.0, double([lindex $xs end] - [lindex $xs 0]) * ([lindex $ys end] - [lindex $ys 0]))}]
  set column_width [expr {max(1, int(2.0 * sqrt($area / [llength $cells])))}]

  set columns {}
  foreach cell $cells {
    dict lappend columns [expr {[lindex $cell 1] / $column_width}] $cell
  }
  set column_order [lsort -integer [dict keys $columns]]
  if {$entry_x > ([lindex $xs 0] + [lindex $xs end]) / 2} {
    set column_order [lreverse $column_order]
  }
  set order {}
  set northward 1
  foreach column $column_order {
    set sorted [lsort -integer -index 2 [dict get $columns $column]]
    if {!$northward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set northward [expr {!$northward}]
  }
  return $order
}

# registers and their clock branches
set flops {}
set branch_of_net {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock_name [$clock_net getName]
  if {![dict exists $branch_of_net $clock_name]} {
    set branch [clock_branch $clock_net]
    if {$branch ni $branch_order} {
      utl::error FLW 910 "[$inst getName] is clocked from $branch, which is no known clock branch"
    }
    dict set branch_of_net $clock_name $branch
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y [dict get $branch_of_net $clock_name]]
}

set chain_count [llength [lsearch -all [lmap port [$block getBTerms] {$port getName}] {scan_in\[*\]}]]
if {$chain_count == 0 || [llength $flops] < $chain_count} {
  utl::error FLW 911 "[llength $flops] scan registers for $chain_count chains"
}

# chains by height
# lane chains run south to north, and the top's chain 2k+j takes the sixteenth of its registers at
# the height of lane k, so that every chain stays local
set flops [lsort -integer -index 2 $flops]
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {($chain + 1) * [llength $flops] / $chain_count - 1}]
  lappend chains [lrange $flops $first $last]
  set first [expr {$last + 1}]
}

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set latch_total 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # the hardened lane that this chain enters first, if any
  set input_net [$scan_in getNet]
  set lane_input [block_pin_behind $input_net]
  if {$lane_input ne ""} {
    set lane [$lane_input getInst]
    set lane_chain [regsub {.*\[([0-9]+)\]$} [[$lane_input getMTerm] getName] {\1}]

    # entry lockup latch
    # the tester drives scan_in against scan_clk at the pin, and the lane's registers see scan_clk
    # only after the insertion of both levels, so the chain enters the lane through a latch that is
    # open while the lane's clock is low and gives the first register half a cycle of hold
    set entry_latch [odb::dbInst_create $block $lockup_master "scan_chain_${chain}_lockup_entry"]
    set entry_output [odb::dbNet_create $block "scan_chain_${chain}_lockup_entry_q"]
    [$entry_latch findITerm D] connect [$lane_input getNet]
    [$entry_latch findITerm CLK] connect [[$lane findITerm scan_clk] getNet]
    [$entry_latch findITerm Q] connect $entry_output
    $lane_input disconnect
    $lane_input connect $entry_output
    set pin_box [$lane_input getBBox]
    $entry_latch setLocation [expr {[$pin_box xMax] + 2 * [$block getDbUnitsPerMicron]}] [$pin_box yMin]
    $entry_latch setPlacementStatus PLACED
    incr latch_total
  } else {
    set lane ""
    set loads [loads_of $input_net]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set input_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
  }

  # segments by clock branch, each walked on its own from where the one before ended
  if {$lane ne ""} {
    set entry_box [[$lane findITerm "scan_out\[$lane_chain\]"] getBBox]
  } else {
    set entry_box [$scan_in getBBox]
  }
  set entry_x [expr {([$entry_box xMin] + [$entry_box xMax]) / 2}]
  set segments {}
  foreach branch $branch_order {
    set members [lsearch -all -inline -exact -index 3 [lindex $chains $chain] $branch]
    if {[llength $members]} {
      set walk [serpentine $members $entry_x]
      lappend segments $branch $walk
      set entry_x [lindex $walk end 1]
    }
  }

  # move a synchronizer's first stage away from the end of every segment: the last register of a
  # segment feeds the lockup latch of the next branch, or the chain's output, and crossings rejects
  # a first stage whose output reaches either
  foreach {branch walk} $segments {
    for {set position [expr {[llength $walk] - 1}]} {$position >= 0} {incr position -1} {
      if {![regexp $first_stage [[lindex $walk $position 0] getName]]} {
        break
      }
    }
    if {$position < 0} {
      utl::error FLW 912 "the $branch segment of chain $chain holds synchronizer first stages only"
    }
    dict set segments $branch [linsert [lreplace $walk $position $position] end [lindex $walk $position]]
  }

  puts $listing "chain $chain [$scan_in getName] [$scan_out getName]"
  if {$lane ne ""} {
    set source [[$lane findITerm "scan_out\[$lane_chain\]"] getNet]
    set launch_clock [[$lane findITerm scan_clk] getNet]
    puts $listing "lane [$lane getName] $lane_chain"
    puts $listing "latch [$entry_latch getName]"
  } else {
    set source $input_net
    set launch_clock ""
  }

  set flop_count 0
  set latch_count 0
  foreach {branch walk} $segments {
    # lockup latch at every change of clock branch, open while the launching clock is low, so that
    # the last bit of a branch is held for half a cycle against the skew to the next branch
    if {$launch_clock ne ""} {
      set latch [odb::dbInst_create $block $lockup_master "scan_chain_${chain}_lockup_$latch_count"]
      set latch_output [odb::dbNet_create $block "scan_chain_${chain}_lockup_${latch_count}_q"]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect $launch_clock
      [$latch findITerm Q] connect $latch_output
      if {$flop_count > 0} {
        set neighbour $previous
      } else {
        set neighbour [lindex $walk 0 0]
      }
      $latch setLocation {*}[$neighbour getLocation]
      $latch setPlacementStatus PLACED
      set source $latch_output
      puts $listing "latch [$latch getName]"
      incr latch_count
    }

    foreach cell $walk {
      set flop [lindex $cell 0]
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $source
      set source [[$flop findITerm QN] getNet]
      set previous $flop
      puts $listing "flop [$flop getName]"
      incr flop_count
    }
    set launch_clock [[$previous findITerm CLK] getNet]
  }

  # the port keeps the buffer beside it, if it has one
  set output_net [$scan_out getNet]
  set driver [driver_of $output_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set port_buffer [[$driver getInst] findITerm A]
    set output_net [$port_buffer getNet]
    $port_buffer disconnect
    $port_buffer connect $source
  } else {
    # a port without a buffer gets one beside it, as the flow gives the other outputs, so that the
    # chain's last register drives no port wire
    set output_buffer [odb::dbInst_create $block $port_buffer_master "scan_chain_${chain}_output"]
    set buffer_output [odb::dbNet_create $block "scan_chain_${chain}_output_y"]
    [$output_buffer findITerm A] connect $source
    [$output_buffer findITerm Y] connect $buffer_output
    $scan_out connect $buffer_output
    set pin_box [$scan_out getBBox]
    set core [$block getCoreArea]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set x [expr {min(max([$pin_box xMin], [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max([$pin_box yMin], [$core yMin] + $margin), [$core yMax] - $margin)}]
    $output_buffer setLocation $x $y
    $output_buffer setPlacementStatus PLACED
  }

  # the buffers and tie cell that drove the port until now are removed, back to the first net that
  # is still read
  while {[llength [loads_of $output_net]] == 0 && [llength [$output_net getBTerms]] == 0} {
    set driver [driver_of $output_net]
    set next ""
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
      } elseif {[string match TIE* $master]} {
        odb::dbInst_destroy $inst
      } else {
        break
      }
    }
    odb::dbNet_destroy $output_net
    if {$next eq ""} {
      break
    }
    set output_net $next
  }

  puts $listing "end flops $flop_count inverting [expr {$flop_count % 2}]"
  utl::info FLW 913 "chain $chain has $flop_count registers and $latch_count lockup latches[expr {$lane ne {} ? " after [$lane getName] chain $lane_chain" : {}}]"
  incr latch_total $latch_count
}

close $listing
utl::info FLW 914 "[llength $flops] scan registers in $chain_count chains with $latch_total lockup latches"

source $::env(JDE_ROOT)/flow/connect_supplies.tcl
