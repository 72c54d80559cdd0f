# outline
# the lanes form a column on the west, lane 0 south, with a strip for the adc port buffers
# west of them; the top column runs along their east side and the north strip holds the link,
# clock entry and reset logic
set lane [[ord::get_db] findMaster jde_lane]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]

set edge_margin 1.08
set south_margin 1.08
set channel $::env(LANE_CHANNEL)

set die_width [expr {$edge_margin + $::env(WEST_STRIP) + $lane_width + $channel + $::env(TOP_COLUMN) + $edge_margin}]
set die_height [expr {$edge_margin + $south_margin + 8 * $lane_height + 8 * $channel + $::env(NORTH_STRIP) + $edge_margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $edge_margin $edge_margin \
  [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]]
utl::info FLW 906 [format "die %.2f um by %.2f um, %.2f to 1" $die_width $die_height \
  [expr {$die_height / $die_width}]]
