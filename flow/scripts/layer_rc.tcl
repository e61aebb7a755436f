# WIRE PARASITICS BY CORNER
# The platform's per-layer values, with the capacitance that sign-off extracts at each corner: 12% above the kit's
# nominal rules at the slow corner and 12% below at the fast one (extract_spef.tcl). Resistance is unchanged.
foreach {corner factor} {slow 1.12 fast 0.88} {
  set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance [expr {1e-10 * $factor}]
  set_layer_rc -corner $corner -layer Metal2 -resistance 2.53519E-03 -capacitance [expr {1.69121E-04 * $factor}]
  set_layer_rc -corner $corner -layer Metal3 -resistance 1.54329E-03 -capacitance [expr {1.82832E-04 * $factor}]
  set_layer_rc -corner $corner -layer Metal4 -resistance 6.31424E-04 -capacitance [expr {1.66454E-04 * $factor}]
  set_layer_rc -corner $corner -layer Metal5 -resistance 6.84051E-04 -capacitance [expr {8.57431E-05 * $factor}]
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $factor}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $factor}]

  set_layer_rc -corner $corner -via Via1 -resistance 2.0E-3
  set_layer_rc -corner $corner -via Via2 -resistance 2.0E-3
  set_layer_rc -corner $corner -via Via3 -resistance 2.0E-3
  set_layer_rc -corner $corner -via Via4 -resistance 2.0E-3
  set_layer_rc -corner $corner -via TopVia1 -resistance 0.4E-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 0.22E-3
}
