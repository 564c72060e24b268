# supply pins
# The grid is fed only at the block edge: at both ends of every M7 strap, and along the outermost
# M7 strap of each net at the west and east edges.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M7]
set pin_length [expr {round(1.0 * $micron)}]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq $layer && [$box isVia] == 0 && [$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "floorplan_done: $name has no M7 strap"
  }
  set straps [lsort -integer -index 0 $straps]
  set pins {}
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$y1 >= [$die yMax]} {
      lappend pins [list $x0 [expr {$y1 - $pin_length}] $x1 $y1]
    }
    if {$y0 <= [$die yMin]} {
      lappend pins [list $x0 $y0 $x1 [expr {$y0 + $pin_length}]]
    }
  }
  lappend pins [lindex $straps 0] [lindex $straps end]

  # pdngen pins every strap of the top grid layer; those go first
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach box $pins {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer {*}$box
    $pin setPlacementStatus FIRM
  }
  utl::report "floorplan_done: $name fed at [llength $pins] M7 pins"
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
