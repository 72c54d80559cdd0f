# the platform estimates clock wires at 51 ohm/um, a lower-layer figure. the trees run on M5 and above,
# so the buffer spacing and the repair ahead of routing use M5's resistance.
set_wire_rc -clock -layer M5

# placement padding of the level, which the tree's legalization keeps (flow/jde_lane/padding.tcl)
if {[info exists ::env(PADDING_TCL)]} {
  source $::env(PADDING_TCL)
}
