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
# These adjustments apply where the outline sets BANK_B_ADJUSTMENTS to 1 (flow/outline_NAME.mk),
# and the corner columns below at 1 and 2. With the pilot unit of closely following frames the band
# drew 14 tracks over its reserve onto its south end (y 91.2 um) on the base outline, without any
# adjustment one M3 edge at the bank's south-east corner was one track over, and a band reaching
# 20 um south left 3 (layout runs 17a to 17c), so the base outline keeps the corner columns alone.
# The compact outline routes without any (block specification, Compact floorplan).
set block [ord::get_db_block]
set bank [$block findInst u_symbuf.u_bank_b.u_macro]
if {$bank eq "NULL"} {
  error "global_route: no instance u_symbuf.u_bank_b.u_macro"
}
if {$::env(BANK_B_ADJUSTMENTS)} {
  set micron [$block getDbUnitsPerMicron]
  set bank_box [$bank getBBox]
  set core_box [$block getCoreArea]
  if {$::env(BANK_B_ADJUSTMENTS) == 1} {
    set_global_routing_region_adjustment [list [expr {[$bank_box xMax] / double($micron) - 1.0}] \
      [expr {[$bank_box yMin] / double($micron) - 10.0}] [expr {[$core_box xMax] / double($micron)}] \
      [expr {[$core_box yMax] / double($micron)}]] -layer M3 -adjustment 0.0
  }
  # The gcell column that straddles the bank's east edge holds the ends of the bank's pins, and the
  # macro covers most of it. There the edge into the column from below kept 10 tracks whatever M3 was
  # given, since M5, free over the macro, carries the routes that cross it, and with the chains
  # stitched by clock leaf the first global route ended with one track over at that edge or at the
  # bank's north-east corner (layout runs 15b and 15h). Within 3 um of each east corner that column
  # takes no vertical route on M3 or M5, so the routes turn one column further east, where tracks
  # are free. A zero M5 reserve over the whole channel instead drew routes in and overflowed 23 edges.
  foreach {low high} [list [expr {[$bank_box yMin] - 0.6 * $micron}] [expr {[$bank_box yMin] + 3.0 * $micron}] \
                           [expr {[$bank_box yMax] - 3.0 * $micron}] [$bank_box yMax]] {
    foreach layer {M3 M5} {
      set_global_routing_region_adjustment [list [expr {[$bank_box xMax] / double($micron) - 1.0}] \
        [expr {$low / double($micron)}] [expr {[$bank_box xMax] / double($micron) + 0.2}] \
        [expr {$high / double($micron)}]] -layer $layer -adjustment 1.0
    }
  }
}
set_global_routing_layer_adjustment M6-M7 0.0

# wires estimated as extraction will find them, as from the tree on
if {[info exists ::env(WIRE_ESTIMATE_TCL)]} {
  source $::env(WIRE_ESTIMATE_TCL)
}
