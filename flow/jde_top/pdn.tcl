# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# rails on M1 and M2 and straps on M5 feed the top's own cells, and the M5 straps rise to the M8
# and M9 mesh under the bumps. the top has no M6 strap, so the records cross the top column and
# the memories on M6. M7 straps cross the lanes' M6 pins. the stacked vias through V6 and the vias
# between M8 and M9 need the wider cut pitch that the deck's via spacing asks for. the memories'
# own M5 straps join the mesh only where an M8 strap crosses them, so the memory rows are placed
# under the M8 pairs (flow/jde_top/placement.tcl). a pitch of 12.5 um reached every memory too, but
# its via stacks from M5 to M8 over the memory column overflowed M6 in global routing.
# a stack from M5 to M8 takes the M8 strap's width on M6 unless its rows are limited, and the deck
# allows M6 no more than 640 nm across the track (M6.W.2). seven rows of cuts give 534 nm.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 25.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes
# the top's M7 straps land on every M6 supply pin of a lane
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells jde_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# bin memories
# M5 straps over each memory cross its M4 supply pins and rise to the M8 mesh
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.536 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7
