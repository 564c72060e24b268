# layer adjustments
# M2 to M5 keep 20%. With the platform's 25%, the routes of release 2.0 ended with one gcell edge
# over its reserved capacity by one track, each time at another place and with real tracks free.
# M6 and M7 carry the mesh, whose straps are already taken out of their capacity, and little signal
# wire, so they keep no further reserve. With one, the few routes that cross the memories' pin
# edges on M6 overflowed there.
# M3 keeps 10%. At 833 ps (layout run 14) the first global route ended with one M3 edge at 11 of
# its 10 tracks, with real tracks free, at the south-east corner of the symbol buffer's bank_b
# (232.0, 100.9 um), where the bank's control nets turn north into the column beside its pins.
# A reserve of 15% still rounds that edge's capacity to 10 tracks; no reserve on a region around
# the pin edge drew more routes into it and moved the overflow 1 um south (20 tracks on 7 edges);
# 10% ends without overflow.
set_global_routing_layer_adjustment M2-M5 0.20
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M6-M7 0.0

# wires estimated as extraction will find them, as from the tree on
if {[info exists ::env(WIRE_ESTIMATE_TCL)]} {
  source $::env(WIRE_ESTIMATE_TCL)
}
