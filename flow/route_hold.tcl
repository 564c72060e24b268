# hold on the routed wires
# Hold is repaired on the global routes with the margin HOLD_SLACK_MARGIN. The routed wires move the
# clock arrivals and the data of some ends by a few ps more than that margin: on layout run 19 an
# end behind a scan_in budget went from +5.2 ps at global route to -2.3 ps routed. Here the routed
# block is extracted, and the ends under ROUTED_HOLD_MARGIN get a hold buffer (ROUTED_HOLD_BUFFER)
# with every placed cell held in place; only the nets whose pins changed are routed again. Sourced
# by route_done.tcl.
set margin $::env(ROUTED_HOLD_MARGIN)

proc routed_hold_extract {} {
  set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# pins of every signal net, with their cells' masters and places
proc routed_hold_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation] \
        [[[$iterm getInst] getMaster] getName]
    }]]
  }
  return $pins
}

# ends whose hold slack lies under each of the given bounds, in ps
proc routed_hold_counts {bounds} {
  set top [tcl::mathfunc::max {*}$bounds]
  set slacks [lmap path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $top] {get_property $path slack}]
  set counts {}
  foreach bound $bounds {
    set count 0
    foreach slack $slacks {
      if {$slack < $bound} {
        incr count
      }
    }
    lappend counts $count
  }
  return $counts
}

# one hold buffer in front of each end under the margin, placed at the end's cell
proc routed_hold_buffer {margin round} {
  set block [ord::get_db_block]
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    set micron [$block getDbUnitsPerMicron]
    utl::report [format "route_hold: round %d, %s at %.2f ps" $round $name [get_property $path slack]]
    insert_buffer -buffer_cell $::env(ROUTED_HOLD_BUFFER) -load_pins [list $pin] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name route_hold_${round}_$count -net_name route_hold_${round}_$count
    incr count
  }
  return $count
}

routed_hold_extract
set worst [sta::worst_slack -min]
utl::report [format "route_hold: worst hold slack %.2f ps on the routed wires, margin %.2f ps" $worst $margin]
set bounds {0 1 2 3 4 5}
utl::report "route_hold: ends under $bounds ps: [routed_hold_counts $bounds]"

# The resizer's hold repair, run here, padded about 1,600 ends that met the margin on the
# extracted wires (layout run 19b), so each end under it gets one buffer a round, for at most
# three rounds, each routed and extracted again.
for {set round 1} {$round <= 3 && [sta::worst_slack -min] < $margin} {incr round} {
  set before [routed_hold_pins]
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  set buffers [routed_hold_buffer $margin $round]
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set after [routed_hold_pins]
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  global_route -end_incremental
  utl::report "route_hold: round $round, $buffers buffers, $changed nets routed again"
  detailed_route {*}$::all_args
  routed_hold_extract
  utl::report [format "route_hold: worst hold slack %.2f ps, worst setup slack %.2f ps after round %d" \
    [sta::worst_slack -min] [sta::worst_slack -max] $round]
  utl::report "route_hold: ends under $bounds ps: [routed_hold_counts $bounds]"
}
