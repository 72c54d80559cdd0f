# layer adjustment
# the queue fills the middle half of the lane with short horizontal wires, and at the platform's
# 25% reserve on every layer global routing of the placed lane kept 325 gcells of overflow after
# 30 rounds, nearly all on M2, M4 and M6, and at 15% it ended with none after four rounds but left
# detailed routing 64,568 violations after its first pass (runs/lane_height.rst). 20% ended with
# none after 13 rounds on the same placement. placement keeps the platform's figure.
set_global_routing_layer_adjustment M2-M6 0.20

# placement padding, which the repair's legalization keeps (flow/jde_lane/padding.tcl)
source $::env(PADDING_TCL)
