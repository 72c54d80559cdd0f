# port registers' clock arrival
# sign-off holds every register on a port path to within 5% of the period (50 ps) of those
# registers' mean clock arrival, at every corner. the tree builder balances the gated queue
# branches against the free ones coarsely, and ungated port registers came out up to 56 ps ahead
# of the mean at SS. this step measures core_clk at the slow corner on each port register and
# hangs the registers of one leaf net that are more than PORT_CLOCK_LEAD ps ahead of the mean on
# a buffer of their own, in rounds, until none is. it runs before timing repair, which then sees
# the delayed clocks.
set ::pcb_block [ord::get_db_block]
set pcb_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set pcb_lead [expr {[info exists ::env(PORT_CLOCK_LEAD)] ? $::env(PORT_CLOCK_LEAD) : 35.0}]

# data ports: the clocks, the resets (synchronized, and bounded by set_max_delay) and the scan
# ports (held in func) are not port paths of the functional mode
proc pcb_data_port {bterm} {
  return [expr {![regexp {^(core_clk|adc_clk|scan_clk|scan_in|scan_out|scan_en|test_mode|core_rst_n|adc_rst_n)(\[|$)} [$bterm getName]]}]
}

# registers (not clock gates or lockup latches) that a data input reaches, or that reach a data
# output, through combinational cells
proc pcb_stop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}
proc pcb_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[[$inst getMaster] isSequential] && ![string match ICG* $name] && ![string match DLL* $name]}]
}
proc pcb_port_registers {} {
  set registers {}
  set seen {}
  set nets {}
  foreach bterm [$::pcb_block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [pcb_data_port $bterm] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[pcb_stop $inst]} {
        if {[pcb_register $inst]} {
          dict set registers [$inst getName] $inst
        }
      } elseif {![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  set seen {}
  set nets {}
  foreach bterm [$::pcb_block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [pcb_data_port $bterm] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[pcb_stop $inst]} {
        if {[pcb_register $inst]} {
          dict set registers [$inst getName] $inst
        }
      } elseif {![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  set pins {}
  foreach inst [dict values $registers] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      lappend pins $clock_pin
    }
  }
  return $pins
}

# latest core_clk rise arrival at a clock pin at the slow corner, in ps, or "" if none
proc pcb_arrival {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    return ""
  }
  set arrival ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ core_clk \^ \(clock prop} [$path tag]]} {
      set value [expr {[$path arrival] * 1e12}]
      if {$arrival eq "" || $value > $arrival} {
        set arrival $value
      }
    }
  }
  $paths finish
  return $arrival
}

proc pcb_measure {pins} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach iterm $pins {
    set value [pcb_arrival $iterm]
    if {$value ne ""} {
      lappend arrivals $iterm $value
    }
  }
  return $arrivals
}

set pcb_pins [pcb_port_registers]
set pcb_added 0
for {set pcb_round 0} {1} {incr pcb_round} {
  set pcb_arrivals [pcb_measure $pcb_pins]
  if {[dict size $pcb_arrivals] == 0} {
    utl::error FLW 950 "no core_clk arrival at the [llength $pcb_pins] port registers"
  }
  set values [dict values $pcb_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set early {}
  foreach {iterm value} $pcb_arrivals {
    if {$value < $mean - $pcb_lead} {
      dict lappend early [[$iterm getNet] getName] $iterm
    }
  }
  utl::info FLW 951 [format "round %d: %d port registers, core_clk mean %.1f ps at the slow corner, from %.1f to %.1f ps; %d more than %.0f ps early on %d nets" \
    $pcb_round [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [llength [concat {*}[dict values $early]]] $pcb_lead [dict size $early]]
  if {[dict size $early] == 0} {
    break
  }
  if {$pcb_round == 4} {
    utl::warn FLW 952 "port registers still early after $pcb_round rounds"
    break
  }
  foreach net_name [dict keys $early] {
    set net [$::pcb_block findNet $net_name]
    set name "port_clock_balance_$pcb_added"
    set buffer [odb::dbInst_create $::pcb_block $pcb_master $name]
    set output [odb::dbNet_create $::pcb_block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set x 0
    set y 0
    set sinks [dict get $early $net_name]
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] sx sy
      incr x $sx
      incr y $sy
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    incr pcb_added
  }
  estimate_parasitics -placement
}
utl::info FLW 953 "$pcb_added buffers delay early port registers"
