source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set level $::env(DESIGN_NAME)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  puts "FAIL  clock_skew_insertion: give one corner a session, not '$corner'"
  exit 1
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)

# the functional mode, as sign-off reads it
set ::clock_tree_built 1
foreach file [list ${level}_func.sdc $level.sdc ${level}_scan.sdc] {
  source $::env(JDE_ROOT)/constraints/$file
}
source $::env(PLATFORM_DIR)/setRC.tcl

# a routed database is read with its extracted wires, since the placement estimate of a routed
# clock net takes the platform's clock wire resistance and reads the tree's spread too wide; a
# placed one with the estimate
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/clock_skew_insertion_$corner.spef
  write_spef $spef
  read_spef $spef
  puts "parasitics: extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

# the tree is judged without on-chip variation, so derates would only widen the spread
unset_timing_derate

# arrivals are kept only after a timing update
sta::worst_slack -max

# the lanes' own trees, from the same script run on the lane database at this corner
set lane_clocks {}
set lanes {}
if {$level eq "jde_top"} {
  set lane_file $::env(LANE_CLOCK_FILE)
  set lane_clocks [dict get [source $lane_file] $corner]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "jde_lane"} {
      lappend lanes [$inst getName]
    }
  }
  if {[llength $lanes] != 8} {
    puts "FAIL  clock_skew_insertion: [llength $lanes] jde_lane instances in $::env(CHECK_DB)"
    exit 1
  }
}

proc arrival {pin min_max} {
  set vertex [lindex [$pin vertices] end]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if {$path eq "NULL"} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

# insertion is the arrival of the rising edge at each register clock pin less its arrival at
# the clock port, so that the source latency of adc_clk stays out. skew is the spread of those
# arrivals over every register of the clock.
set limits {core_clk {100 595} adc_clk* {80 350}}
set failures 0
set measured {}
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set limit {}
  dict for {pattern value} $limits {
    if {[string match $pattern $clock]} {
      set limit $value
    }
  }
  if {$limit eq ""} {
    continue
  }
  lassign $limit skew_limit insertion_limit

  set source [arrival [sta::get_port_pin [get_ports $clock]] max]
  set earliest {}
  set latest {}
  set sinks 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set early [expr {[arrival $pin min] - $source}]
    set late [expr {[arrival $pin max] - $source}]
    set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
    set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
    incr sinks
  }

  foreach lane $lanes {
    foreach port {core_clk adc_clk} {
      set pin [get_pins $lane/$port]
      if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
        continue
      }
      lassign [dict get $lane_clocks $port] inside_early inside_late inside_sinks
      set early [expr {[arrival $pin min] - $source + $inside_early}]
      set late [expr {[arrival $pin max] - $source + $inside_late}]
      set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
      set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
      incr sinks $inside_sinks
    }
  }

  if {$sinks == 0} {
    puts "FAIL  clock_skew_insertion $level $corner $clock: no register clock pins"
    incr failures
    continue
  }
  set skew [expr {$latest - $earliest}]
  dict set measured $clock [list $earliest $latest $sinks]
  foreach {figure value limit} [list skew $skew $skew_limit insertion $latest $insertion_limit] {
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
      incr failures
    }
    puts [format "%-4s  clock_%s %s %s %s %.1f ps against %d ps (%d sinks, %.1f to %.1f ps)" \
      $verdict $figure $level $corner $clock $value $limit $sinks $earliest $latest]
  }
}

# the lane passes its own figures on to the top
if {$level eq "jde_lane" && [info exists ::env(LANE_CLOCK_FILE)]} {
  set records {}
  if {[file exists $::env(LANE_CLOCK_FILE)]} {
    set records [source $::env(LANE_CLOCK_FILE)]
  }
  dict set records $corner $measured
  set channel [open $::env(LANE_CLOCK_FILE) w]
  puts $channel [list return $records]
  close $channel
}

if {$failures} {
  exit 1
}
