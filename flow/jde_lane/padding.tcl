# legalization keeps one free site on each side of every combinational gate with four or more
# signal inputs. after six detailed-routing passes, 931 of the lane's 1,095 violations lay in one
# band of the queue's selection logic (y 42 to 48 um, x 100 to 200 um), where OA22, OA33 and OA222
# gates stand side by side and their pins leave no room for the ends of M2 and M3 wires
# (runs/lane_route.rst). the adc capture fence is full and its cells keep no padding.
# the padding lives in the detailed placer of one session, so the placement, clock-tree and
# global-routing steps each source this file before they legalize.
set pad_block [ord::get_db_block]
set pad_count 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE" || [$master isSequential]} {
      continue
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr inputs
      }
    }
    if {$inputs >= 4} {
      dpl::set_padding_master $master 1 1
      incr pad_count
    }
  }
}
set pad_fence [$pad_block findGroup capture]
if {$pad_fence eq "NULL"} {
  utl::error FLW 940 "the lane has no capture group"
}
set pad_fence_count 0
foreach inst [$pad_fence getInsts] {
  dpl::set_padding_inst $inst 0 0
  incr pad_fence_count
}
set pad_insts 0
foreach inst [$pad_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![$master isSequential] && [$inst getGroup] ne $pad_fence} {
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr inputs
      }
    }
    if {$inputs >= 4} {
      incr pad_insts
    }
  }
}
utl::info FLW 941 "padding of one site each side on $pad_insts instances of $pad_count masters, none on the $pad_fence_count in the capture fence"
