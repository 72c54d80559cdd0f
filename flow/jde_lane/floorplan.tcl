# outline
# the height fits the lane column of the top; the width gives the cell area, scan registers
# included, the lane utilization inside a core that keeps one row free at the north and south edges
# and 1.08 um at the west and east edges for the pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set site_width 0.054
set row_height 0.27
set edge_margin 1.08
set core_height [expr {$::env(LANE_HEIGHT) - 2 * $row_height}]
# LANE_WIDTH, where set, holds the outline that the top's floorplan and bump sites were made for,
# and the utilization then follows from the cell area
if {[info exists ::env(LANE_WIDTH)] && $::env(LANE_WIDTH) ne ""} {
  set die_width $::env(LANE_WIDTH)
  set core_width [expr {$die_width - 2 * $edge_margin}]
} else {
  set core_width [expr {$cell_area / ($::env(LANE_UTILIZATION) / 100.0) / $core_height}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $edge_margin}]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $::env(LANE_HEIGHT)]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $edge_margin $row_height \
  [expr {$edge_margin + $core_width}] [expr {$::env(LANE_HEIGHT) - $row_height}]]
utl::info FLW 903 [format "cell area %.1f um2, lane outline %.3f um by %.3f um, %.1f%% of the core" \
  $cell_area $die_width $::env(LANE_HEIGHT) [expr {100.0 * $cell_area / $core_width / $core_height}]]
