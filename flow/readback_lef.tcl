# usage: KIT=FOLDER LEF=demod.lef DEF=6_final.def OUT=FOLDER router flow/readback_lef.tcl
set kit $::env(KIT)
set lef $::env(LEF)
set out $::env(OUT)
file mkdir $out

foreach path [list $lef $::env(DEF)] {
  if {![file readable $path]} {
    error "readback lef: cannot read $path"
  }
}

# die of the routed database
set channel [open $::env(DEF) r]
set die {}
while {[gets $channel line] >= 0} {
  if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    break
  }
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {}
}
close $channel
if {$die eq {} || ![info exists def_units]} {
  error "readback lef: no DIEAREA or UNITS in $::env(DEF)"
}

# layer names as written, before the reader can drop a shape on a layer it does not know
set channel [open $lef r]
set text [read $channel]
close $channel
set written [lsort -unique [lmap {match name} [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*;} $text] {set name}]]

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef

set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster demod]
if {$master eq "NULL"} {
  error "readback lef: no macro demod in $lef"
}
set units [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# top die with one instance
set margin 20.0
set top [file join $out top_lef.v]
set channel [open $top w]
puts $channel "module readback_top ();\n  demod u_demod ();\nendmodule"
close $channel
read_verilog $top
link_design readback_top
set die_x [expr {$width / double($units) + 2 * $margin}]
set die_y [expr {$height / double($units) + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_x $die_y] \
  -core_area [list [expr {$margin / 2}] [expr {$margin / 2}] [expr {$die_x - $margin / 2}] [expr {$die_y - $margin / 2}]] \
  -site asap7sc7p5t
set block [ord::get_db_block]
set inst [$block findInst u_demod]
set offset [expr {round($margin * $units)}]
$inst setOrigin $offset $offset
$inst setPlacementStatus FIRM

set m7 [$tech findLayer M7]
set m7_number [$m7 getNumber]
set problems {}

foreach name $written {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    lappend problems "layer $name is not in the kit's technology (above M7 or unknown)"
  } elseif {[$layer getType] in {ROUTING CUT} && [$layer getNumber] > $m7_number} {
    lappend problems "shapes on $name, above M7"
  }
}

# a master's box moved to the instance, and the instance edges it touches
proc placed {box x y} {
  list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
}

proc edges {rect x0 y0 x1 y1} {
  lassign $rect left bottom right top
  set found {}
  if {$top == $y1} { lappend found north }
  if {$bottom == $y0} { lappend found south }
  if {$left == $x0} { lappend found west }
  if {$right == $x1} { lappend found east }
  return $found
}

set frame [$inst getBBox]
set x0 [$frame xMin]
set y0 [$frame yMin]
set x1 [$frame xMax]
set y1 [$frame yMax]
if {$x1 - $x0 != $width || $y1 - $y0 != $height} {
  lappend problems "placed instance is [expr {$x1 - $x0}] x [expr {$y1 - $y0}], the macro $width x $height"
}

set signal_count {}
set supply_count {}
set supply_shapes {}
set signal_pins 0
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  set name [$mterm getName]
  set type [$mterm getSigType]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    lappend problems "pin $name has no shape"
    continue
  }

  if {$type in {POWER GROUND}} {
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      set moved [placed $box $x0 $y0]
      set sides [edges $moved $x0 $y0 $x1 $y1]
      if {$layer ne "M7"} {
        lappend problems "supply pin $name has a shape on $layer"
      }
      if {![llength $sides]} {
        lappend problems "supply pin $name has a shape inside the block at [lrange $moved 0 1]"
      }
      dict incr supply_shapes $name
      foreach side $sides {
        dict incr supply_count "$name $layer $side"
      }
    }
    continue
  }

  incr signal_pins
  set sides {}
  set layers {}
  foreach box $boxes {
    lappend sides {*}[edges [placed $box $x0 $y0] $x0 $y0 $x1 $y1]
    lappend layers [[$box getTechLayer] getName]
  }
  set sides [lsort -unique $sides]
  set layers [lsort -unique $layers]
  if {![llength $sides]} {
    lappend problems "signal pin $name is not on an edge"
    set sides inside
  }
  foreach layer $layers {
    foreach side $sides {
      dict incr signal_count "$layer $side"
    }
  }
}

foreach supply {VDD VSS} {
  if {[$master findMTerm $supply] eq "NULL"} {
    lappend problems "no supply pin $supply"
  }
}

# obstructions by layer
set blocked {}
set area {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr blocked $layer
  if {![dict exists $area $layer]} {
    dict set area $layer 0.0
  }
  dict set area $layer [expr {[dict get $area $layer] + double([$box getDX]) * [$box getDY] / $units / $units}]
}

# report
set report [open [file join $out lef.rpt] w]
set lines {}
lappend lines [format "macro demod %.3f x %.3f um, class %s" \
  [expr {$width / double($units)}] [expr {$height / double($units)}] [$master getType]]
set die_width [expr {[lindex $die 0] / double($def_units)}]
set die_height [expr {[lindex $die 1] / double($def_units)}]
lappend lines [format "routed die %.3f x %.3f um" $die_width $die_height]
if {abs($width / double($units) - $die_width) > 0.0005 || abs($height / double($units) - $die_height) > 0.0005} {
  lappend problems "macro size differs from the routed die"
}
lappend lines [format "placed at (%.3f, %.3f) in a top die of %.3f x %.3f um" \
  [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] $die_x $die_y]
lappend lines "layers written: [join $written { }]"
lappend lines "" "signal pins: $signal_pins" [format "  %-6s %-6s %s" layer edge pins]
foreach key [lsort [dict keys $signal_count]] {
  lappend lines [format "  %-6s %-6s %d" {*}$key [dict get $signal_count $key]]
}
lappend lines "" "supply pins (a full-height strap touches north and south)"
dict for {name shapes} $supply_shapes {
  lappend lines "  $name $shapes shapes"
}
lappend lines [format "  %-4s %-6s %-6s %s" pin layer edge shapes]
foreach key [lsort [dict keys $supply_count]] {
  lappend lines [format "  %-4s %-6s %-6s %d" {*}$key [dict get $supply_count $key]]
}
lappend lines "" "obstructions" [format "  %-6s %6s %12s" layer shapes um2]
foreach layer [lsort [dict keys $blocked]] {
  lappend lines [format "  %-6s %6d %12.1f" $layer [dict get $blocked $layer] [dict get $area $layer]]
}
lappend lines ""
foreach problem $problems {
  lappend lines "FAIL $problem"
}
if {[llength $problems]} {
  lappend lines "readback lef: FAIL [llength $problems] faults"
} else {
  lappend lines "readback lef: PASS"
}
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
exit [expr {[llength $problems] ? 1 : 0}]
