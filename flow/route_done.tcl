source [file join [file dirname [info script]] route_hold.tcl]

# last violations
# A violation that the router leaves after its rounds is a knot of wires that it keeps routing the
# same way. Every net whose wiring spans a violation, within a micron of it, is routed once more
# through its global route, with every other wire in place.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set boxes {}
if {[file exists $report]} {
  set channel [open $report r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [lmap value [list [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]] {
        expr {round($value * $micron)}
      }]
    }
  }
  close $channel
}
set nets {}
if {[llength $boxes]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set span [[$net getWire] getBBox]
    if {$span eq "NULL"} {
      continue
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$span xMin] <= $x1 && [$span xMax] >= $x0 && [$span yMin] <= $y1 && [$span yMax] >= $y0} {
        lappend nets $net
        break
      }
    }
  }
}
if {[llength $nets]} {
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  utl::report "route_done: [llength $nets] nets across [llength $boxes] violations routed again"
  detailed_route {*}$::all_args
}

write_def $::env(RESULTS_DIR)/5_2_route.def
