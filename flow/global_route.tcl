# layer adjustments
# M2 to M5 keep 20%. With the platform's 25%, the routes of release 2.0 ended with one gcell edge
# over its reserved capacity by one track, each time at another place and with real tracks free.
# M6 and M7 carry the mesh, whose straps are already taken out of their capacity, and little signal
# wire, so they keep no further reserve. With one, the few routes that cross the memories' pin
# edges on M6 overflowed there.
set_global_routing_layer_adjustment M2-M5 0.20

# The east channel keeps no reserve on M3 from 10 um south of the symbol buffer's bank_b to the
# core's top. The bank's 270 pins face this 16 um channel, and at 833 ps the first global route
# ended with one M3 edge at 11 of its 10 tracks, with real tracks free, at the bank's south-east
# corner (232.0, 100.9 um), where its nets turn north into the column beside its pins (layout runs
# 14b to 14d, and again with the spares in LVT). A lower M3 reserve everywhere (15%, 10%) left that
# edge at 10 tracks, and no reserve on a band only 4 um wide drew routes into it and moved the
# overflow to the band's south end (20 tracks on 7 edges). The whole width of the channel and its
# mouth now take the routes north.
set block [ord::get_db_block]
set bank [$block findInst u_symbuf.u_bank_b.u_macro]
if {$bank eq "NULL"} {
  error "global_route: no instance u_symbuf.u_bank_b.u_macro"
}
set micron [$block getDbUnitsPerMicron]
set bank_box [$bank getBBox]
set core_box [$block getCoreArea]
set_global_routing_region_adjustment [list [expr {[$bank_box xMax] / double($micron) - 1.0}] \
  [expr {[$bank_box yMin] / double($micron) - 10.0}] [expr {[$core_box xMax] / double($micron)}] \
  [expr {[$core_box yMax] / double($micron)}]] -layer M3 -adjustment 0.0
# The gcell column that straddles the bank's east edge keeps 10 or 11 M3 tracks, since the macro
# covers most of it, and the column beside it is as full. With the chains stitched by clock leaf
# the first global route ended with one track over at both of the bank's east corners. Within
# 3 um of each corner that column takes no M3, so the routes that turn there climb to M5, which
# runs at a tenth of its capacity.
foreach corner_y [list [$bank_box yMin] [$bank_box yMax]] {
  set_global_routing_region_adjustment [list [expr {[$bank_box xMax] / double($micron) - 1.0}] \
    [expr {$corner_y / double($micron) - 3.0}] [expr {[$bank_box xMax] / double($micron) + 0.2}] \
    [expr {min($corner_y + 3.0 * $micron, [$core_box yMax]) / double($micron)}]] -layer M3 -adjustment 1.0
}
set_global_routing_layer_adjustment M6-M7 0.0

# wires estimated as extraction will find them, as from the tree on
if {[info exists ::env(WIRE_ESTIMATE_TCL)]} {
  source $::env(WIRE_ESTIMATE_TCL)
}
