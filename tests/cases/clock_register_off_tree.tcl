# one capture register taken off its leaf of the adc_clk tree and tied to the clock port's net, so that
# it is clocked far ahead of the other capture registers
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_DB) [file tail [lindex [find_sdc_file $::env(CHECK_DB)] 1]]

set block [ord::get_db_block]
set root [[$block findBTerm adc_clk] getNet]
set moved ""
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net ne "NULL" && [string match clknet*capture_clk [$net getName]]} {
    $clock_pin disconnect
    $clock_pin connect $root
    set moved [$inst getName]
    break
  }
}
if {$moved eq ""} {
  puts "no register on a clock tree leaf"
  exit 1
}
puts "$moved now clocked from [$root getName]"

file mkdir $::env(CASE_DIR)
write_db $::env(CASE_DIR)/[file tail $::env(CHECK_DB)]
file copy -force [lindex [find_sdc_file $::env(CHECK_DB)] 1] $::env(CASE_DIR)/
