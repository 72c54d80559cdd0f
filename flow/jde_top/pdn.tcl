# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# rails on M1 and M2 and straps on M5 feed the top's own cells, and the M5 straps rise to the M8
# and M9 mesh under the bumps. the top has no M6 strap, so the records cross the top column and
# the memories on M6. M7 straps cross the lanes' M6 pins. the stacked vias through V6 and the vias
# between M8 and M9 need the wider cut pitch that the deck's via spacing asks for.
# a stack from M5 to M8 takes the M8 strap's width on M6 unless its rows are limited, and the deck
# allows M6 no more than 640 nm across the track (M6.W.2). seven rows of cuts give 534 nm.
# the mesh: signoff reads M8 and M9 at 0.4 ohm a square, and with one 1.6 um strap of each net every
# 25 um on both (run 9) the drop at the bump sites' feed was 10.2%. M9 now carries 2 um straps of
# alternate nets every 3 um (the kit allows M8 and M9 no wider than 2 um, and 1 um between wide
# straps), so that every bump pad of 20 um covers three or four straps of its net. M8 has two
# pairs of 2 um straps every 25 um, centred on the two rows of each memory group
# (flow/jde_top/placement.tcl), so that each memory row is fed near its middle. M7 straps stand
# every 5.4 um, one on each M6 supply pin pitch of a lane. the vias between M8 and M9 are limited
# to 6 by 6 cuts a crossing. on the power of routed run 9 this grid read 1.77% on VDD and 1.56% on
# VSS against 2.0%.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 25.0 -offset 1.94
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 25.0 -offset 9.06
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114 -max_rows 6 -max_columns 6

# lanes
# the top's M7 straps land on every M6 supply pin of a lane
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells jde_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# bin memories
# M5 straps over each memory cross its M4 supply pins and rise to the M8 mesh. a memory draws 2 mW
# through its M5 straps to the M8 crossings; at 0.12 um they dropped about 8 mV more than at 0.408 um
# on the power of run 9.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid memories -layer M5 -width 0.408 -spacing 0.072 -pitch 1.536 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7
