source $::env(JDE_ROOT)/flow/pre_cts.tcl

# memory clocks
# the tree builder would put the memories on one macro tree with the lanes, far ahead of the bank
# registers, so their clock pins leave the clock net here and join an early tap after the tree
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::memory_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 910 "[llength $::memory_clock_pins] memory clock pins taken off the tree"

# lane clocks
# the tree builder would balance the lanes on the macro tree, which put the top's registers 240 ps
# after the lanes' own, so the lanes' clock pins also leave their nets and join taps after the tree
set ::lane_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "jde_lane"} {
    continue
  }
  foreach {pin clock} {core_clk core_clk scan_clk scan_clk} {
    set iterm [$inst findITerm $pin]
    lappend ::lane_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName] $clock]
    $iterm disconnect
  }
}
utl::info FLW 943 "[llength $::lane_clock_pins] lane clock pins taken off the tree"

# clock muxes
# the tree builder moves the gate that drives a tree's root to the middle of its sinks: in run 17
# it took u_core_clock_mux/_4_ from beside the core_clk port to (298.35, 243.54) um and
# u_ctl_clock_mux/_4_ to (290.20, 447.66) um, and the wire from each port to its mux, buffered
# afterwards, added to the insertion. the muxes' gates stay where placement put them, beside their
# ports (flow/jde_top/post_global_place.tcl)
set mux_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_core_clock_mux/* [$inst getName]] || [string match u_ctl_clock_mux/* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr mux_cells
  }
}
if {!$mux_cells} {
  utl::error FLW 944 "no clock mux cells to hold in place"
}
utl::info FLW 945 "$mux_cells clock mux cells held in place for the tree"
