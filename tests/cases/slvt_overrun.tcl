# LVT cells swapped for their SLVT twins until 40% of the cells are SLVT, against the limit of 32%
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_DB) [file tail [lindex [find_sdc_file $::env(CHECK_DB)] 1]]

set block [ord::get_db_block]
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    lappend cells $inst
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}

set wanted [expr {int(ceil(0.40 * [llength $cells]))}]
foreach inst $cells {
  if {$slvt >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} {
    continue
  }
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
puts "$slvt of [llength $cells] cells now SLVT"

file mkdir $::env(CASE_DIR)
write_db $::env(CASE_DIR)/[file tail $::env(CHECK_DB)]
file copy -force [lindex [find_sdc_file $::env(CHECK_DB)] 1] $::env(CASE_DIR)/
