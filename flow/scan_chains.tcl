# usage: ODB=6_final.odb STITCH=scan_chains.txt CHAINS=demod_scan_chains.txt router flow/scan_chains.tcl
# Follows each chain on the routed database from scan_in through SI and Q or QN to scan_out,
# across the buffers and inverters that repair put in, and compares the order with the stitch.
foreach name {ODB STITCH} {
  if {![file readable $::env($name)]} {
    error "scan chains: cannot read $::env($name)"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]

set clock_of_chain {}
foreach {clock chains} {clk_core {0 1 2 3 4 5 6 7 8 9} clk_sample {10} clk_reg {11}} {
  foreach chain $chains {
    dict set clock_of_chain $chain $clock
  }
}

proc is_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# a buffer or an inverter of any family (repair also uses clock inverters)
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# scan inputs and scan_out ports reached from a net through repeaters
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst]
      }
    }
  }
  return $found
}

# clock port behind a clock pin, through the tree and the clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set input NULL
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net $input
  }
  return {}
}

set faults {}
set traced {}
set summary {}
for {set chain 0} {$chain < 12} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "chain $chain: no net on scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set names {}
  set visited {}
  set clocks {}
  set end {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set last [expr {[llength $names] ? [lindex $names end] : "scan_in\[$chain\]"}]
      lappend faults "chain $chain: [llength $loads] scan loads after $last"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      set end $target
      break
    }
    set name [$target getName]
    if {[dict exists $visited $name]} {
      lappend faults "chain $chain: loops at $name"
      break
    }
    dict set visited $name 1
    lappend names $name
    dict incr clocks [clock_port [[$target findITerm CLK] getNet]]
    set net [output_net $target]
    if {$net eq "NULL"} {
      lappend faults "chain $chain: $name drives no net"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain: ends at '$end'"
  }
  if {[dict size $clocks] != 1 || [lindex [dict keys $clocks] 0] ne [dict get $clock_of_chain $chain]} {
    lappend faults "chain $chain: clocked by [dict keys $clocks], not [dict get $clock_of_chain $chain]"
  }
  dict set traced $chain $names
  lappend summary [list $chain "scan_in\[$chain\]" $end [join [dict keys $clocks] ,] [llength $names] \
    [lindex $names 0] [lindex $names end]]
}

# against the stitch report, order and all
set channel [open $::env(STITCH) r]
set stitched {}
while {[gets $channel line] >= 0} {
  set words [split [string trim $line] " "]
  if {[lindex $words 0] ne "chain" || [llength $words] < 3} {
    lappend faults "cannot parse a line of $::env(STITCH)"
    continue
  }
  set names [lrange $words 3 end]
  if {[llength $names] != [lindex $words 2]} {
    lappend faults "stitch report: chain [lindex $words 1] lists [llength $names] flops for [lindex $words 2]"
  }
  dict set stitched [lindex $words 1] $names
}
close $channel
set total 0
for {set chain 0} {$chain < 12} {incr chain} {
  if {![dict exists $stitched $chain] || ![dict exists $traced $chain]} {
    lappend faults "chain $chain: missing from the trace or the stitch report"
    continue
  }
  set have [dict get $traced $chain]
  set want [dict get $stitched $chain]
  incr total [llength $have]
  if {$have ne $want} {
    set index 0
    while {$index < [llength $have] && [lindex $have $index] eq [lindex $want $index]} {
      incr index
    }
    lappend faults "chain $chain: differs from the stitch report at flop $index\
      (traced '[lindex $have $index]', stitched '[lindex $want $index]'), [llength $have] against [llength $want] flops"
  }
}

set channel [open $::env(CHAINS) w]
puts $channel "# chain scan_input scan_output clock length first_flop last_flop"
foreach row $summary {
  puts $channel [join [lmap word $row {string map {\\ {}} $word}] " "]
}
close $channel

foreach row $summary {
  puts [format "chain %2s %-13s %-14s %-10s %5s" {*}[lrange $row 0 4]]
}
foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  puts "scan chains: FAIL [llength $faults] faults"
  exit 1
}
puts "scan chains: PASS 12 chains, $total flops, the same order as the stitch report"
