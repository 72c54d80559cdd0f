# long wires
# the grants leave the arbiter with 200 ps to reach a lane's pin, and the lane's timing view puts no
# slew limit on its pins. a 230 um grant wire from one BUFx16f to lane 0 thus reached the pin with
# 614 ps of slew while every limit that repair checks was met, and missed setup by 108 ps after
# routing. every wire longer than 100 um is split here, ahead of the setup repair.
estimate_parasitics -placement
repair_design -max_wire_length 100 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

source $::env(JDE_ROOT)/flow/post_place.tcl
