# flops whose outputs reach the memory's inputs through logic alone
proc memory_drivers {memory} {
  set drivers {}
  set seen {}
  set queue {}
  foreach iterm [$memory getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set seen $name 1
      if {[$inst findITerm CLK] ne "NULL" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend drivers $name
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $drivers
}

# early and late arrival of the rising core clock at a pin, in one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "memory_clock: no rising clk_core arrival at $pin in $corner:\n$text"
  }
  return [list $early $late]
}

# earliest, mean and latest clock arrival at a set of flops, in one corner
proc driver_arrivals {drivers corner} {
  set earliest 1e30
  set latest -1e30
  set sum 0.0
  foreach driver $drivers {
    lassign [clock_arrival $driver/CLK $corner] early late
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [dict create earliest $earliest mean [expr {$sum / [llength $drivers]}] latest $latest]
}

# The advance at a corner is the earliest arrival at the memory's drivers less the latest at its
# clock pin. It is held at 50 ps or more at the fast corner, where the memories' hold of 50 ps is
# the same as at every other corner but the tree is quickest.
proc memory_advance {memory arrivals corner} {
  lassign [clock_arrival [$memory getName]/clk $corner] memory_early memory_late
  return [dict create memory $memory_late {*}$arrivals \
            advance [expr {[dict get $arrivals earliest] - $memory_late}] \
            mean_advance [expr {[dict get $arrivals mean] - ($memory_early + $memory_late) / 2.0}]]
}

proc write_memory_clock_report {path corners least_advance} {
  set block [ord::get_db_block]
  set report [open $path w]
  puts $report [format "%-34s %-6s %7s %8s %8s %8s %8s %8s %8s" \
                  memory corner drivers memory_ps earliest mean latest advance from_mean]
  set short {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set drivers [memory_drivers $inst]
    foreach corner $corners {
      set figures [memory_advance $inst [driver_arrivals $drivers $corner] $corner]
      puts $report [format "%-34s %-6s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" [$inst getName] $corner \
                      [llength $drivers] {*}[dict values [dict remove $figures advance mean_advance]] \
                      [dict get $figures advance] [dict get $figures mean_advance]]
      if {$corner eq [lindex $corners end] && [dict get $figures advance] < $least_advance} {
        lappend short [$inst getName]
      }
    }
  }
  puts $report ""
  puts $report "memory: latest arrival at the memory's clock pin; earliest, mean, latest: at its drivers' clock pins"
  puts $report "advance: earliest at the drivers less the memory's; from_mean: mean at the drivers less the memory's mean"
  if {[llength $short]} {
    puts $report "FAIL advance under $least_advance ps at [lindex $corners end]: [join $short {, }]"
  } else {
    puts $report "PASS advance of $least_advance ps or more at [lindex $corners end] on every memory"
  }
  close $report
  return $short
}
