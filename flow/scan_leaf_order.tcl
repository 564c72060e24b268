# Scan chains ordered by clock leaf, once the tree is built. The flops of one leaf net are
# consecutive, leaves follow one another by location, and each chain keeps its length.

# the clock port behind a clock pin's net, through the tree and the clock gates
proc leaf_clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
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

proc leaf_is_flop {inst} {
  regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]
}

# a flop of another clock up to four gates back from a net
proc leaf_foreign_flop {net clock depth} {
  if {$net eq "NULL" || $depth > 4} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set source [$iterm getInst]
    if {[leaf_is_flop $source]} {
      set clock_pin [$source findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return 0
      }
      return [expr {[leaf_clock_port [$clock_pin getNet]] ne $clock}]
    }
    if {[[$source getMaster] isBlock]} {
      continue
    }
    foreach input [$source getITerms] {
      if {[$input isInputSignal] && [leaf_foreign_flop [$input getNet] $clock [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# early arrival of the rising clock at a pin; scene "" is the only one loaded
proc leaf_arrival {pin scene} {
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text {report_arrival {*}$options -digits 3 [get_pins $pin]}
  if {![regexp {\(clk_[a-z]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "scan_leaf_order: no rising clock arrival at $pin:\n$text"
  }
  return $early
}

# Every scan flop with its clock, leaf net, place, leaf arrival and whether it may end a chain. A
# synchronizer's first stage, and any flop that loads from another clock close by, must not end a
# chain, and neither must a spare flop.
proc leaf_scan_flops {block scene} {
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set flops {}
  set leaf_arrivals {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set leaf [[$inst findITerm CLK] getNet]
    set clock [leaf_clock_port $leaf]
    set leaf_name [$leaf getName]
    if {![dict exists $leaf_arrivals $leaf_name]} {
      dict set leaf_arrivals $leaf_name [leaf_arrival $name/CLK $scene]
    }
    set box [$inst getBBox]
    set x [expr {[$box xCenter] / $micron}]
    set y [expr {[$box yCenter] / $micron}]
    set last_allowed [expr {![string match spare_* $name] && ![leaf_foreign_flop [[$inst findITerm D] getNet] $clock 1]}]
    dict lappend flops $clock [list $name $x $y $leaf_name $last_allowed [leaf_output_pins $inst $x $y]]
  }
  return [list $flops $leaf_arrivals]
}

# The places of a flop and of the functional loads on its output net. A scan input joins that
# net, so the wire that a link adds is about its distance from the nearest of them.
proc leaf_output_pins {inst x y} {
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set places [list [list $x $y]]
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return $places
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      set box [[$iterm getInst] getBBox]
      lappend places [list [expr {[$box xCenter] / $micron}] [expr {[$box yCenter] / $micron}]]
    }
  }
  return $places
}

proc leaf_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the distance from the nearest of a list of places
proc leaf_reach {places to} {
  set best 1e30
  foreach place $places {
    set best [expr {min($best, abs([lindex $place 0] - [lindex $to 0]) + abs([lindex $place 1] - [lindex $to 1]))}]
  }
  return $best
}

# the flops of one piece of a leaf, each next one the nearest to the output net before it
proc leaf_walk {members from} {
  set ordered {}
  while {[llength $members]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach member $members {
      set distance [leaf_reach $from [lrange $member 1 2]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend ordered $member
    set from [lindex $member 5]
  }
  return $ordered
}

# One clock's flops in chains of the given lengths. The leaves are sorted by the x of their centre
# and cut into one stripe a chain, so that a leaf is split only where a stripe ends. Each stripe is
# walked south to north in bands of the given height, west to east and back by turns. Neighbouring
# pieces closer than the tie distance are taken later-clocked first. Returns the chains and the
# estimated length of their links in um, from each chain's scan input to its scan output (ports,
# one pair of places a chain).
proc leaf_clock_chains {members lengths leaf_arrivals band tie ports} {
  set leaves {}
  foreach member $members {
    dict lappend leaves [lindex $member 3] $member
  }
  set entries {}
  dict for {leaf flops} $leaves {
    set sum_x 0.0
    foreach flop $flops {
      set sum_x [expr {$sum_x + [lindex $flop 1]}]
    }
    lappend entries [list $leaf [expr {$sum_x / [llength $flops]}] [lsort -real -index 1 $flops]]
  }
  set entries [lsort -real -index 1 [lsort -index 0 $entries]]

  # stripes of pieces
  set stripes {}
  set stripe {}
  set chain 0
  set room [lindex $lengths 0]
  foreach entry $entries {
    lassign $entry leaf center flops
    while {[llength $flops]} {
      set take [expr {min($room, [llength $flops])}]
      lappend stripe [list $leaf [lrange $flops 0 [expr {$take - 1}]]]
      set flops [lrange $flops $take end]
      incr room -$take
      if {$room == 0} {
        lappend stripes $stripe
        set stripe {}
        incr chain
        set room [expr {$chain < [llength $lengths] ? [lindex $lengths $chain] : 0}]
      }
    }
  }
  if {[llength $stripes] != [llength $lengths] || [llength $stripe]} {
    error "scan_leaf_order: [llength $members] flops do not fill chains of $lengths"
  }

  set chains {}
  set wire 0.0
  foreach stripe $stripes ends $ports {
    lassign $ends start end
    set pieces {}
    foreach piece $stripe {
      lassign $piece leaf flops
      set sum_x 0.0
      set sum_y 0.0
      foreach flop $flops {
        set sum_x [expr {$sum_x + [lindex $flop 1]}]
        set sum_y [expr {$sum_y + [lindex $flop 2]}]
      }
      set x [expr {$sum_x / [llength $flops]}]
      set y [expr {$sum_y / [llength $flops]}]
      set row [expr {int(floor($y / $band))}]
      lappend pieces [list $leaf $flops $row [expr {$row % 2 ? -$x : $x}] [dict get $leaf_arrivals $leaf]]
    }
    set pieces [lsort -integer -index 2 [lsort -real -index 3 [lsort -index 0 $pieces]]]

    # ties: the later-clocked piece first
    for {set index 1} {$index < [llength $pieces]} {incr index} {
      set before [lindex $pieces [expr {$index - 1}]]
      set piece [lindex $pieces $index]
      if {[lindex $before 2] == [lindex $piece 2] && abs([lindex $before 3] - [lindex $piece 3]) < $tie
          && [lindex $piece 4] > [lindex $before 4]} {
        set pieces [lreplace $pieces [expr {$index - 1}] $index $piece $before]
        incr index
      }
    }

    set names {}
    set order {}
    set from [list $start]
    foreach piece $pieces {
      foreach flop [leaf_walk [lindex $piece 1] $from] {
        set wire [expr {$wire + [leaf_reach $from [lrange $flop 1 2]]}]
        set from [lindex $flop 5]
        lappend order $flop
      }
    }
    set wire [expr {$wire + [leaf_distance [lrange [lindex $order end] 1 2] $end]}]

    # a flop that must not end the chain moves back
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0 && ![lindex $order $index 4]} {incr index -1} {}
    if {$index < 0} {
      error "scan_leaf_order: a chain holds no flop that may end it"
    }
    if {$index != $last} {
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    lappend chains [lmap flop $order {lindex $flop 0}]
  }
  return [list $chains $wire]
}

# The leaf order for every clock: chains_of_clock maps each clock to its chain numbers and
# lengths, in the order of the chain numbers. The band height that gives the shortest estimated
# links is taken. Returns chain number to flop names.
proc leaf_order_chains {block chains_of_clock scene} {
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  lassign [leaf_scan_flops $block $scene] flops leaf_arrivals
  set result {}
  dict for {clock entry} $chains_of_clock {
    lassign $entry numbers lengths
    if {![dict exists $flops $clock]} {
      error "scan_leaf_order: no scan flop on $clock"
    }
    set members [dict get $flops $clock]
    set total [tcl::mathop::+ {*}$lengths]
    if {[llength $members] != $total} {
      error "scan_leaf_order: $clock has [llength $members] scan flops for chains of $total"
    }
    set ports {}
    foreach number $numbers {
      set ends {}
      foreach port [list "scan_in\[$number\]" "scan_out\[$number\]"] {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        lappend ends [list [expr {[$box xCenter] / $micron}] [expr {[$box yCenter] / $micron}]]
      }
      lappend ports $ends
    }
    set best {}
    foreach band {4 6 8 10 12 16 20 24 32} {
      lassign [leaf_clock_chains $members $lengths $leaf_arrivals $band 2.0 $ports] chains wire
      if {![llength $best] || $wire < [lindex $best 1]} {
        set best [list $chains $wire $band]
      }
    }
    lassign $best chains wire band
    utl::report [format "scan_leaf_order: %s in %d chains, bands of %d um, %.0f um of links estimated" \
                   $clock [llength $chains] $band $wire]
    foreach number $numbers names $chains {
      dict set result $number $names
    }
  }
  return $result
}

# a buffer or an inverter
proc leaf_is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}
}

proc leaf_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# The repeaters that a scan input port drives alone, one after the other, and the net after them.
# They are the port's own buffers, inverter pairs among them, and stay with the port.
proc leaf_input_chain {port} {
  set kept {}
  set net [$port getNet]
  while {1} {
    set loads [leaf_loads $net]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![leaf_is_repeater $inst] || [leaf_is_flop $inst]} {
      break
    }
    lappend kept $inst
    set net [leaf_output_net $inst]
  }
  while {[leaf_inversions $kept] % 2} {
    set kept [lrange $kept 0 end-1]
    set net [expr {[llength $kept] ? [leaf_output_net [lindex $kept end]] : [$port getNet]}]
  }
  return [list $kept $net]
}

# The repeaters that drive a scan output port, one after the other, each driving nothing else, and
# the input of the first of them (or the port itself when there is none).
proc leaf_output_chain {port} {
  set kept {}
  set term $port
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![leaf_is_repeater $driver] || [leaf_is_flop $driver]
        || [llength [leaf_loads $net]] + [llength [$net getBTerms]] != 1} {
      break
    }
    lappend kept $driver
    set term [leaf_input_iterm $driver]
    set net [$term getNet]
  }
  while {[leaf_inversions $kept] % 2} {
    set kept [lrange $kept 0 end-1]
    set term [expr {[llength $kept] ? [leaf_input_iterm [lindex $kept end]] : $port}]
  }
  return [list $kept $term]
}

# Chains shift through QN, and each link must keep an even count of inverters, so a port keeps
# only as many of its repeaters as leave that count even.
proc leaf_inversions {insts} {
  llength [lsearch -all -regexp [lmap inst $insts {[$inst getMaster] getName}] {^INV}]
}

# Connects the chains in the given order. The scan ports keep their buffers. Repeaters that served
# only the old scan links are removed.
proc leaf_stitch {block chains} {
  set starts {}
  set ends {}
  set kept {}
  foreach number [dict keys $chains] {
    lassign [leaf_input_chain [$block findBTerm "scan_in\[$number\]"]] buffers start
    dict set starts $number $start
    foreach buffer $buffers {
      dict set kept [$buffer getName] 1
    }
    lassign [leaf_output_chain [$block findBTerm "scan_out\[$number\]"]] buffers term
    dict set ends $number [list [expr {[llength $buffers] ? "buffer" : "port"}] $term]
    foreach buffer $buffers {
      dict set kept [$buffer getName] 1
    }
  }

  set pending {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set input [$inst findITerm SI]
      if {[$input getNet] ne "NULL"} {
        lappend pending [[$input getNet] getName]
      }
      $input disconnect
    }
  }
  dict for {number end} $ends {
    lassign $end kind term
    if {[$term getNet] ne "NULL"} {
      lappend pending [[$term getNet] getName]
    }
    $term disconnect
  }

  # old scan repeaters that lost every load
  set removed 0
  while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL" || [$driver isDoNotTouch] || [leaf_is_flop $driver]
        || [dict exists $kept [$driver getName]]} {
      continue
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1 || [[$driver getMaster] getType] ne "CORE"} {
      continue
    }
    set input_net [[lindex $inputs 0] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} {
      lappend pending [$input_net getName]
    }
  }

  set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
  foreach number [lsort -integer [dict keys $chains]] {
    set names [dict get $chains $number]
    set previous [dict get $starts $number]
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
    lassign [dict get $ends $number] kind term
    $term connect $previous
    puts $report "chain $number [llength $names] [join $names { }]"
  }
  close $report
  utl::report "scan_leaf_order: chains stitched again, $removed repeaters of the old links removed"
}

proc leaf_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc leaf_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}
