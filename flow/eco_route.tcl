# usage: RESULTS_DIR=FOLDER REPORTS_DIR=FOLDER ECO_MAP=FILE ECO_TOP_LAYER=LAYER router flow/eco_route.tcl
# A scratch session: every net but the changed ones is held as special wiring, so that the router
# can neither move nor rip up any other wire. Only the changed nets' wiring is kept from it.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set top_layer $::env(ECO_TOP_LAYER)
set kit build/kit/asap7

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [lsort [glob $kit/lef/fakeram*.lef]] {
  read_lef $lef
}
read_def $results/eco_1_map.def
set block [ord::get_db_block]

set changed {}
set map [open $::env(ECO_MAP)]
foreach line [split [read $map] \n] {
  lassign [split $line \t] kind instance pin old new
  if {$kind in {new_net net}} {
    lappend changed $new
  }
}
close $map

# the window of the change: the changed nets' pins, grown by 5 um
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set window {}
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    set place [[$iterm getInst] getBBox]
    if {$window eq ""} {
      set window [list [$place xMin] [$place yMin] [$place xMax] [$place yMax]]
    }
    set window [list [expr {min([lindex $window 0], [$place xMin])}] [expr {min([lindex $window 1], [$place yMin])}] \
      [expr {max([lindex $window 2], [$place xMax])}] [expr {max([lindex $window 3], [$place yMax])}]]
  }
}
lassign $window x_low y_low x_high y_high
set margin [expr {5 * $micron}]
set window [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]]

# held nets: wires become special wires of the same net, shape for shape. Near the change, those of
# a net with a non-default rule grow by its extra spacing, which special wires do not carry.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set rule [$net getNonDefaultRule]
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "eco route: net [$net getName] has a via that is not the library's"
        }
        set box [$via getBBox]
        set x [expr {[$shape xMin] - [$box xMin]}]
        set y [expr {[$shape yMin] - [$box yMin]}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set layer [$shape getTechLayer]
        set extra 0
        if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL" && [$shape xMax] > [lindex $window 0]
            && [$shape yMax] > [lindex $window 1] && [$shape xMin] < [lindex $window 2] && [$shape yMin] < [lindex $window 3]} {
          set extra [expr {max(0, [[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing])}]
        }
        odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
          [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
utl::report "eco route: $held nets held as special wiring, $shapes shapes; [llength $changed] nets to route"

# the changed nets alone, at the fix's layers
set_routing_layers -signal M2-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.20
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -droute_end_iter 64 -no_timing \
  -output_drc $reports/eco_route_drc.rpt -verbose 1

# violations that touch a changed net; the others lie between held wires that grew by their rule
set report [open $reports/eco_route_drc.rpt]
set violations 0
set held_only 0
foreach line [split [read $report] \n] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set ours 0
    foreach source [split [string trim $sources]] {
      if {[string range $source 4 end] in $changed} {
        set ours 1
      }
    }
    if {$ours} {
      incr violations
    } else {
      incr held_only
    }
  }
}
close $report
utl::report "eco route: $violations violations on the changed nets, $held_only between held wires near the change"
if {$violations > 0} {
  error "eco route: the route of the changed nets ends with $violations violations"
}

# every changed net routed and within the fix's layers
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "eco route: net $name has no wire"
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getTopLayer] getName] : [[$shape getTechLayer] getName]}]
    if {[string range $layer 1 end] > [string range $top_layer 1 end]} {
      error "eco route: net $name has wire on $layer, above $top_layer"
    }
  }
}

write_def $results/eco_2_route.def
