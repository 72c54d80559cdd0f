# replace every register with its scan twin, which has the same clock edge, drive and threshold voltage.
# odb can't swap masters with different pins, so each register is rebuilt under its own name. this runs
# on the synthesized database before any constraint is read, because an exception on a rebuilt register
# would lose its pins and be written back without them.
set database $::env(RESULTS_DIR)/1_synth.odb
read_db $database
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
    if {[regexp {^(DFF|ASYNC)} $master]} {
      utl::error FLW 901 "[$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable

  # until the chains are stitched, each register shifts its own output, so the scan input is
  # timed and loaded as it will be in a chain
  set output [[$scan findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_out"]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr replaced
}

utl::info FLW 902 "$replaced registers replaced with scan registers"
if {$replaced} {
  write_db $database
}

# constraints
# the synthesized constraints were written before the scan inputs existed, so they are read again
# for the exceptions that name scan pins
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_sdc $::env(LEVEL_SDC)
write_sdc $::env(RESULTS_DIR)/1_synth.sdc
