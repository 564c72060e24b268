# layer adjustments
# M6 and M7 carry the mesh, whose straps are already taken out of their capacity, and little signal
# wire, so they keep no further reserve. With one, the few routes that cross the memories' pin
# edges on M6 overflowed there.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# wires estimated as extraction will find them, as from the tree on
if {[info exists ::env(WIRE_ESTIMATE_TCL)]} {
  source $::env(WIRE_ESTIMATE_TCL)
}
