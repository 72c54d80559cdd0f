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
