# layer adjustments
# M2 to M5 keep 20%. With the platform's 25%, the routes of release 2.0 ended with one gcell edge
# over its reserved capacity by one track, each time at another place and with real tracks free.
# M6 and M7 carry the mesh, whose straps are already taken out of their capacity, and little signal
# wire, so they keep no further reserve. With one, the few routes that cross the memories' pin
# edges on M6 overflowed there.
set_global_routing_layer_adjustment M2-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.0

# wires estimated as extraction will find them, as from the tree on
if {[info exists ::env(WIRE_ESTIMATE_TCL)]} {
  source $::env(WIRE_ESTIMATE_TCL)
}
