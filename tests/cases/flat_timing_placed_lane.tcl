# the lane's netlist and estimated parasitics from a placed database, which flat timing reads in place
# of the lane's final views until the lane is routed
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_DB) [file tail [lindex [find_sdc_file $::env(CHECK_DB)] 1]]

file mkdir $::env(CASE_DIR)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER*} $::env(CASE_DIR)/jde_lane.v
estimate_parasitics -placement -spef_file $::env(CASE_DIR)/jde_lane.spef
