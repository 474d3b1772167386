# ipm parasitics estimate
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# calibrate wires and layers per corner
# The platform's values left the placement estimate of the 1.1 release layout 0.38 ns optimistic
# over its 50 worst setup endpoints, and give Metal5 less than half of its extracted capacitance.
# The values below are nominal, fitted by make rc-calibrate to that layout's extraction (run
# rc-rel11), and each corner scales capacitance as extract_corners scales its SPEF. They are set
# per corner because that keeps them out of the database, whose layer values extraction reads.
# The platform's values stand in the comments.
foreach corner $::env(CORNERS) {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]

  # signal wires and clock leaves, 2.07 ohm/um and 0.173 fF/um
  set_wire_rc -corner $corner -signal -resistance 9.1931E-04 -capacitance [expr {1.7955E-04 * $scale}]
  # clock trunks, 2.49 ohm/um and 0.145 fF/um
  set_wire_rc -corner $corner -clock -resistance 9.5930E-04 -capacitance [expr {1.7308E-04 * $scale}]

  # Metal2 guides, 2.54 ohm/um and 0.169 fF/um
  set_layer_rc -corner $corner -layer Metal2 -resistance 8.6842E-04 -capacitance [expr {1.1186E-04 * $scale}]
  # Metal3 guides, 1.54 ohm/um and 0.183 fF/um
  set_layer_rc -corner $corner -layer Metal3 -resistance 5.5190E-04 -capacitance [expr {1.7150E-04 * $scale}]
  # Metal4 guides, 0.63 ohm/um and 0.166 fF/um
  set_layer_rc -corner $corner -layer Metal4 -resistance 4.7131E-04 -capacitance [expr {1.6318E-04 * $scale}]
  # Metal5 guides, 0.68 ohm/um and 0.086 fF/um
  set_layer_rc -corner $corner -layer Metal5 -resistance 4.7459E-04 -capacitance [expr {1.8843E-04 * $scale}]
  # vias between routing layers, 2 ohm, 20 ohm in the technology LEF
  foreach via {Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 2.4345E-02
  }
}
