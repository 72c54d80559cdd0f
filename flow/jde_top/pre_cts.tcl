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
