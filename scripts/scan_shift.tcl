#!/usr/bin/env tclsh

proc fail {message} {
  puts "SCAN SHIFT FAIL: $message"
  exit 1
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set threads [expr {[info exists env(SCAN_SHIFT_THREADS)] ? $env(SCAN_SHIFT_THREADS) : 2}]
set usage "usage: scan_shift.tcl -out DIR -lane NETLIST CHAINS ?-top NETLIST CHAINS? ?-case FILE?"

# arguments
set out ""
set lane_netlist ""
set top_netlist ""
set case_file ""
for {set index 0} {$index < [llength $argv]} {incr index} {
  switch -- [lindex $argv $index] {
    -out {set out [file normalize [lindex $argv [incr index]]]}
    -lane {
      set lane_netlist [file normalize [lindex $argv [incr index]]]
      set lane_listing [file normalize [lindex $argv [incr index]]]
    }
    -top {
      set top_netlist [file normalize [lindex $argv [incr index]]]
      set top_listing [file normalize [lindex $argv [incr index]]]
    }
    -case {set case_file [file normalize [lindex $argv [incr index]]]}
    default {
      puts stderr $usage
      exit 2
    }
  }
}
if {$out eq "" || $lane_netlist eq ""} {
  puts stderr $usage
  exit 2
}
set inputs [list $lane_netlist $lane_listing]
if {$top_netlist ne ""} {
  lappend inputs $top_netlist $top_listing
}
if {$case_file ne ""} {
  lappend inputs $case_file
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}
file delete -force $out
file mkdir $out

# a chain listing as a dict: chain -> {lane LANE_INSTANCE LANE_CHAIN flops {NAME ...} inverting BIT}
proc read_listing {path} {
  set chains {}
  set chain ""
  foreach line [split [read_file $path] "\n"] {
    if {[regexp {^chain ([0-9]+) } $line -> chain]} {
      dict set chains $chain [dict create lane "" lane_chain "" flops {} inverting ""]
    } elseif {[regexp {^lane (\S+) ([0-9]+)$} $line -> instance lane_chain]} {
      dict set chains $chain lane $instance
      dict set chains $chain lane_chain $lane_chain
    } elseif {[regexp {^flop (\S+)$} $line -> name]} {
      dict with chains $chain {lappend flops $name}
    } elseif {[regexp {^end flops ([0-9]+) inverting ([01])$} $line -> count inverting]} {
      if {$count != [llength [dict get $chains $chain flops]] || $inverting != $count % 2} {
        fail "$path: chain $chain ends with '$line' after [llength [dict get $chains $chain flops]] registers"
      }
      dict set chains $chain inverting $inverting
    } elseif {$line ne "" && ![regexp {^latch \S+$} $line]} {
      fail "$path: cannot read '$line'"
    }
  }
  if {[dict size $chains] == 0} {
    fail "$path lists no chain"
  }
  return $chains
}

# the netlist writer drops the escapes of bus brackets and escapes the whole name instead
proc verilog_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

set lane_chains [read_listing $lane_listing]
set netlists [list $lane_netlist]
if {$top_netlist ne ""} {
  set top_chains [read_listing $top_listing]
  lappend netlists $top_netlist
}

# deliberate faults from a test case: cut INSTANCE ties a register's scan input low in a copy of
# its netlist, swap INSTANCE INSTANCE exchanges two registers of one chain in its listing
proc cut_scan_input {netlist name copy} {
  set text [read_file $netlist]
  set start [string first "[verilog_name $name] (" $text]
  if {$start < 0} {
    return 0
  }
  set stop [string first ";" $text $start]
  set cell [string range $text $start $stop]
  if {![regsub {\.SI\([^)]*\)} $cell {.SI(1'b0)} cell]} {
    fail "case: $name has no scan input"
  }
  write_file $copy "[string range $text 0 [expr {$start - 1}]]$cell[string range $text [expr {$stop + 1}] end]"
  return 1
}

proc swap_registers {chains first second} {
  dict for {chain fields} $chains {
    set flops [dict get $fields flops]
    set first_position [lsearch -exact $flops $first]
    set second_position [lsearch -exact $flops $second]
    if {$first_position >= 0 && $second_position >= 0} {
      lset flops $first_position $second
      lset flops $second_position $first
      dict set chains $chain flops $flops
      puts "case: $first and $second exchanged in the listing of chain $chain"
      return $chains
    }
  }
  return ""
}

if {$case_file ne ""} {
  foreach line [split [read_file $case_file] "\n"] {
    if {[regexp {^cut (\S+)$} $line -> name]} {
      if {[cut_scan_input $lane_netlist $name $out/lane_cut.v]} {
        set lane_netlist $out/lane_cut.v
        lset netlists 0 $lane_netlist
      } elseif {$top_netlist ne "" && [cut_scan_input $top_netlist $name $out/top_cut.v]} {
        set top_netlist $out/top_cut.v
        lset netlists 1 $top_netlist
      } else {
        fail "case: $name is in no netlist"
      }
      puts "case: scan input of $name tied low"
    } elseif {[regexp {^swap (\S+) (\S+)$} $line -> first second]} {
      set swapped [swap_registers $lane_chains $first $second]
      if {$swapped ne ""} {
        set lane_chains $swapped
      } elseif {$top_netlist ne "" && [set swapped [swap_registers $top_chains $first $second]] ne ""} {
        set top_chains $swapped
      } else {
        fail "case: $first and $second are not in one chain"
      }
    } elseif {$line ne "" && ![string match "#*" $line]} {
      fail "case: cannot read '$line'"
    }
  }
}

# registers of every chain in shift order, as references from the testbench
set references {}
if {$top_netlist eq ""} {
  set design jde_lane
  dict for {chain fields} $lane_chains {
    dict set references $chain [lmap name [dict get $fields flops] {string cat "dut." [verilog_name $name] ".QN"}]
    dict set inverting $chain [dict get $fields inverting]
  }
} else {
  set design jde_top
  dict for {chain fields} $top_chains {
    set lane [dict get $fields lane]
    if {$lane eq ""} {
      fail "$top_listing: chain $chain enters no lane"
    }
    set lane_fields [dict get $lane_chains [dict get $fields lane_chain]]
    set chain_references [lmap name [dict get $lane_fields flops] {string cat "dut.$lane." [verilog_name $name] ".QN"}]
    lappend chain_references {*}[lmap name [dict get $fields flops] {string cat "dut." [verilog_name $name] ".QN"}]
    dict set references $chain $chain_references
    dict set inverting $chain [expr {[dict get $lane_fields inverting] ^ [dict get $fields inverting]}]
  }
}

set chain_count [dict size $references]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $references $chain]} {
    fail "chain $chain is not listed"
  }
}
set lengths [lmap chain [lsort -integer [dict keys $references]] {llength [dict get $references $chain]}]
set longest [tcl::mathfunc::max {*}$lengths]

set include "`define SCAN_DESIGN $design\n"
append include "localparam int CHAINS = $chain_count;\n"
append include "localparam int LONGEST = $longest;\n"
append include "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};\n"
append include "localparam bit INVERTING \[CHAINS\] = '{[join [lmap chain [lsort -integer [dict keys $inverting]] {dict get $inverting $chain}] {, }]};\n\n"
append include "function automatic void read_chains();\n"
foreach chain [lsort -integer [dict keys $references]] {
  set position 0
  foreach reference [dict get $references $chain] {
    append include "  state\[$chain\]\[$position\] = $reference;\n"
    incr position
  }
}
append include "endfunction\n"
write_file $out/scan_shift_chains.svh $include

# cell models from the kit's typical Liberty
set liberty {}
foreach group {AO OA SIMPLE INVBUF SEQ} {
  foreach threshold {LVT RVT SLVT} {
    foreach path [glob $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${threshold}_TT_nldm_*.lib*] {
      set target $out/[file rootname [file tail $path]].lib
      if {[file extension $path] eq ".gz"} {
        exec gzip -dc $path > $target
      } else {
        file copy $path $target
      }
      lappend liberty $target
    }
  }
}
set env(TMPDIR) /tmp
if {[catch {exec yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" 2>@1} message]} {
  fail "cell models: $message"
}

set sources [list $out/cells.v $root/scripts/scan_shift_icg.v]
if {$top_netlist ne ""} {
  lappend sources $root/model/fakeregfile_32x46.sv
}
lappend sources {*}$netlists $root/scripts/scan_shift_tb.sv

# cells without a model. those without logic get an empty one, any other stops the run
set defined {}
foreach source $sources {
  foreach {match module} [regexp -all -inline -line {^\s*module\s+([A-Za-z0-9_]+)} [read_file $source]] {
    dict set defined $module 1
  }
}
set stubs ""
foreach netlist $netlists {
  foreach {match module} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_]\S*)\s*\(} [read_file $netlist]] {
    if {[dict exists $defined $module] || $module in {module input output wire inout assign}} {
      continue
    }
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
      fail "no model of $module"
    }
    append stubs "module $module;\nendmodule\n"
    dict set defined $module 1
  }
}
write_file $out/physical_cells.v $stubs
lappend sources $out/physical_cells.v

set build [list verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-PINMISSING \
  -j $threads --build-jobs $threads --top-module scan_shift_tb -Mdir $out/obj -o scan_shift \
  -I$out {*}$sources]
puts "building the testbench of $design, [join $lengths { }] registers a chain"
if {[catch {exec {*}$build > $out/build.log 2>@1}]} {
  fail "the testbench does not build (see $out/build.log)"
}

set result [catch {exec $out/obj/scan_shift +verilator+rand+reset+2 +verilator+seed+7 2>@1} output]
write_file $out/run.log $output
foreach line [split $output "\n"] {
  puts $line
  if {[regexp {^chain ([0-9]+):.*first wrong ([0-9]+)$} $line -> chain position]} {
    set reference [lindex [dict get $references $chain] $position]
    puts "  first wrong register: [string range $reference 4 end-3]"
  }
}
if {$result != 0 || ![regexp -line {^SCAN SHIFT PASS} $output]} {
  if {![regexp -line {^SCAN SHIFT} $output]} {
    puts "SCAN SHIFT FAIL: the simulation ended without a verdict"
  }
  exit 1
}
