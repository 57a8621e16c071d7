# WIRE RC
# Fitted to the kit's extraction of routed nets (scripts/fit_rc.py on the
# twelfth run, 5,900 nets over 50 um). Metal2 to Metal5 each have about
# 0.44 ohm/um and every via about 20 ohm, and Metal5 carries twice the
# capacitance that the platform's values give it. Placement estimates have
# no vias, so their resistance is the fit's mean over long nets. Sign-off
# scales capacitance by 1.12 at the slow corner and 0.88 at the fast one,
# and the estimates do the same.
set layer_rc {
  Metal2 4.4e-4 1.69e-4
  Metal3 4.4e-4 1.73e-4
  Metal4 4.4e-4 1.70e-4
  Metal5 4.4e-4 1.93e-4
}
foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
  if {[sta::find_scene $corner] eq "NULL"} {
    continue
  }
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}] -corner $corner
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0e-2 -corner $corner
  }
  set_wire_rc -signal -resistance 8.0e-4 -capacitance [expr {1.75e-4 * $factor}] -corner $corner
  set_wire_rc -clock -resistance 7.0e-4 -capacitance [expr {1.80e-4 * $factor}] -corner $corner
}

# REPAIR SLEW TARGET
# The kit's slow-corner limit of 2.5 ns lets a one-drive cell on a long net
# cost more than a nanosecond. Repair in the flow buffers such nets from
# 0.8 ns. Sign-off keeps the Liberty limits, since this lies only in the
# flow's scripts.
set_max_transition 0.8 [current_design]
