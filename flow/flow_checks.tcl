# usage: RESULTS_DIR=FOLDER PLATFORM_DIR=KIT router flow/flow_checks.tcl, from the project root
set results $::env(RESULTS_DIR)
set failures {}

# slow corner
set library build/kit/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $library/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach memory {fakeram7_256x32 fakeram7_128x64 fakeram7_256x256 fakeram_256x128} {
  read_liberty $library/$memory.lib
}
read_db $results/3_3_place_gp.odb

# names in the constraints
# Each query of the SDC goes through a wrapper that asks again for every pattern on its own
# and records one that finds nothing.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$command ::sta::${command}_as_found
  proc ::sta::$command {args} [string map [list @COMMAND@ $command] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
      foreach pattern $patterns {
        if {[llength [::sta::@COMMAND@_as_found -quiet {*}$options $pattern]] == 0} {
          lappend ::unmatched "@COMMAND@ $pattern"
        }
      }
    }
    return [::sta::@COMMAND@_as_found {*}$args]
  }]
  catch {rename ::$command {}}
  interp alias {} ::$command {} ::sta::$command
}
read_sdc constraints/demod.sdc
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# endpoints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints}
if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $setup_report -> count]} {
  lappend failures "$count unconstrained endpoints:\n$setup_report"
}

# memories
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set grid [expr {round(0.048 * $micron)}]
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend memories [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    lappend failures "memory $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "memory $name is in [$inst getOrient], not R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "memory $name lies outside the core"
  }
  if {[$box yMin] % $grid != 0} {
    lappend failures "memory $name is off the M4 track grid: its pins miss the tracks"
  }
}
foreach first $memories {
  foreach second $memories {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {[string compare $name_a $name_b] < 0 && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend failures "memories $name_a and $name_b overlap"
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net is not one connected grid: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "flow checks passed: constraints, endpoints, [llength $memories] memories and supplies"
