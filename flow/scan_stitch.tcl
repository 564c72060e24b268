set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# rough placement for the chain order
global_placement -density $::env(PLACE_DENSITY)

# No chain crosses clocks, so no lockup latch is needed.
set chains_of_clock {clk_core {0 1 2 3 4 5 6 7 8 9} clk_sample {10} clk_reg {11}}

proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set input {}
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq {}} {
      return {}
    }
    set net $input
  }
  return {}
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Looks up to four gates back from a net for a flop on another clock.
proc foreign_flop_behind {net clock depth} {
  if {$net eq "NULL" || $depth > 4} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set source [$iterm getInst]
    if {[is_flop $source]} {
      return [expr {[clock_source [[$source findITerm CLK] getNet]] ne $clock}]
    }
    if {[[$source getMaster] isBlock]} {
      continue
    }
    foreach input [$source getITerms] {
      if {[$input isInputSignal] && [foreign_flop_behind [$input getNet] $clock [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# flops by clock, with the synchronizers' first stages marked
# A first stage takes its D from a flop of another clock, through the reset gate at most. It must
# not end a chain, where its output would reach scan_out outside the synchronizer. Other flops
# that load from another clock close by are marked too, which costs nothing.
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains_of_clock $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list [$inst getName] [expr {$x / $micron}] [expr {$y / $micron}]]
  if {[foreign_flop_behind [[$inst findITerm D] getNet] $clock 1]} {
    dict set first_stages [$inst getName] 1
  }
}
utl::report "scan_stitch: [dict size $first_stages] flops load from another clock and end no chain"

# order by location
# A clock's flops are cut into as many vertical stripes as it has chains, with equal counts.
# Each stripe is walked in bands of 4 um from south to north, alternately west and east.
set band 4.0
set chains {}
dict for {clock indexes} $chains_of_clock {
  if {![dict exists $flops $clock]} {
    error "scan_stitch: no scan flop on $clock"
  }
  set members [lsort -real -index 1 [dict get $flops $clock]]
  set count [llength $indexes]
  set total [llength $members]
  for {set part 0} {$part < $count} {incr part} {
    set stripe [lrange $members [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set ordered {}
    foreach flop $stripe {
      set row [expr {int([lindex $flop 2] / $band)}]
      set key [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
      lappend ordered [list [lindex $flop 0] $row $key]
    }
    set ordered [lsort -real -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set names [lmap flop $ordered {lindex $flop 0}]

    # move a synchronizer's first stage off the end of the chain
    set last [expr {[llength $names] - 1}]
    for {set index $last} {$index >= 0 && [dict exists $first_stages [lindex $names $index]]} {incr index -1} {}
    if {$index < 0} {
      error "scan_stitch: chain [lindex $indexes $part] holds only synchronizer first stages"
    }
    if {$index != $last} {
      set tail [lindex $names $index]
      set names [concat [lreplace $names $index $index] [list $tail]]
    }
    dict set chains [lindex $indexes $part] $names
  }
}

# stitch
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain names} $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}.scan_out"]
      $output connect $previous
    }
  }

  # scan_out was tied low in the RTL: the port moves to the last flop's output
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $tied
  }
  puts $report "chain $chain [llength $names] [join $names { }]"
  utl::report "scan_stitch: chain $chain holds [llength $names] flops"
}
close $report
