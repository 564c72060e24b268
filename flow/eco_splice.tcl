# usage: RESULTS_DIR=FOLDER REPORTS_DIR=FOLDER ECO_MAP=FILE [ECO_WIRES=FILE] router flow/eco_splice.tcl
# With ECO_WIRES, other wiring is spliced and checked, and nothing is written.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/eco_1_map.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {[info exists ::env(ECO_WIRES)]} {
  source $::env(ECO_WIRES)
} else {
  source $results/eco_wires.tcl
}

# the scratch route's paths, encoded as the DEF reader does
set encoder [odb::dbWireEncoder]
dict for {name paths} $eco_wires {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    error "eco splice: net $name still has a wire"
  }
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    $encoder newPath [$tech findLayer [lindex $path 0]] ROUTED
    foreach item [lrange $path 1 end] {
      switch [lindex $item 0] {
        p { $encoder addPoint [lindex $item 1] [lindex $item 2] }
        v { $encoder addTechVia [$tech findVia [lindex $item 1]] }
        r { $encoder addRect {*}[lrange $item 1 4] }
      }
    }
  }
  $encoder end
}

# the router's own check inside the box of the changed nets, grown by a micron
set micron [$block getDbUnitsPerMicron]
set box {}
dict for {name paths} $eco_wires {
  set wire_box [[[$block findNet $name] getWire] getBBox]
  foreach {index value} [list 0 [$wire_box xMin] 1 [$wire_box yMin] 2 [$wire_box xMax] 3 [$wire_box yMax]] {
    if {[llength $box] < 4} {
      lappend box $value
    } elseif {$index < 2} {
      lset box $index [expr {min([lindex $box $index], $value)}]
    } else {
      lset box $index [expr {max([lindex $box $index], $value)}]
    }
  }
}
set box [list [expr {[lindex $box 0] - $micron}] [expr {[lindex $box 1] - $micron}] \
  [expr {[lindex $box 2] + $micron}] [expr {[lindex $box 3] + $micron}]]
drt::check_drc -box $box -output_file $reports/eco_drc.rpt
set report [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
utl::report "eco splice: [dict size $eco_wires] nets spliced, $violations violations in the box\
  [lmap value $box {format %.3f [expr {double($value) / $micron}]}] um"
if {$violations > 0} {
  utl::report "eco splice: the router's check finds $violations violations around the changed nets"
}

# metal of the changed nets against the extra spacing of the clock nets' non-default rule, which
# the check above does not count
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set segments {}
dict for {name paths} $eco_wires {
  $itr begin [[$block findNet $name] getWire]
  while {[$itr next $shape]} {
    if {![$shape isVia]} {
      lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
lassign $box box_x1 box_y1 box_x2 box_y2
set crowded 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  set wire [$net getWire]
  if {$rule eq "NULL" || $wire eq "NULL" || [dict exists $eco_wires [$net getName]]} {
    continue
  }
  set area [$wire getBBox]
  if {[$area xMax] < $box_x1 || [$area xMin] > $box_x2 || [$area yMax] < $box_y1 || [$area yMin] > $box_y2} {
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia] || [$rule getLayerRule [$shape getTechLayer]] eq "NULL"} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set spacing [[$rule getLayerRule [$shape getTechLayer]] getSpacing]
    foreach segment $segments {
      lassign $segment other x1 y1 x2 y2
      if {$other ne $layer} {
        continue
      }
      set dx [expr {max(0, max($x1 - [$shape xMax], [$shape xMin] - $x2))}]
      set dy [expr {max(0, max($y1 - [$shape yMax], [$shape yMin] - $y2))}]
      if {hypot($dx, $dy) < $spacing} {
        incr crowded
        utl::report "eco splice: changed wire $segment within $spacing of [$net getName]"
      }
    }
  }
}
set faults [check_wiring]
utl::report "eco splice: $crowded changed wires inside a non-default rule's spacing, $faults wiring faults"
if {$violations > 0 || $crowded > 0 || $faults > 0} {
  error "eco splice: $violations violations around the changed nets, $crowded wires too near a clock net,\
    $faults opens, dead ends or rings"
}

if {![info exists ::env(ECO_WIRES)]} {
  write_db $results/eco_3_splice.odb
  write_def $results/eco_3_splice.def
}
