# slews and long wires on the global routes
# the flow's repair on the global routes fixes slew and capacitance first and then setup and hold,
# whose buffers and rebuffering come after it. in routed run 9 the input of a hold buffer in the
# bin path reached 512 ps of slew, and a grant wire from one BUFx16f in the arbiter ran to lane 7's
# pin with 59.7 fF and 681 ps of slew. the repair runs once more here with the long-wire limit of
# placement, and the changed nets are routed again.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

# the repair reads placement parasitics, because on the global routes it routes each new net at
# once, before legalization, and in runs 12 and 14 that stopped on a net it had just made with
# GRT-0183 (heap underflow in the maze router)
global_route -start_incremental
estimate_parasitics -placement
repair_design -max_wire_length 100 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental -resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

# setup on the new routes
# the long-wire repair shortens the grant wires into the lanes with buffers, and in run 14 setup on
# the global routes fell from +0.041 ps before it to -25.6 ps after it (32 endpoints, the grants into
# lane 0). one setup repair on the global routes, legalized and routed again like the flow's own,
# took a copy of that database to -17.7 ps on two endpoints with hold at +8.7 ps (runs/top_run14.rst).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
