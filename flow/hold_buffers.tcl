# usage: CORNER=SS|FF ODB=FILE SPEF=FILE|placement REPORT=FILE [PLATFORM_DIR=FOLDER] router flow/hold_buffers.tcl, from the project root
# Breaks the hold buffers of a routed database down by the endpoint they serve, at one corner, with
# the flow's constraints (both modes at once, as the repair saw them).
set corner $::env(CORNER)
set library build/kit/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set path [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    if {[llength $path] != 1} {
      error "hold_buffers: no $group $vt Liberty for $corner"
    }
    read_liberty $path
  }
}
foreach memory {fakeram7_256x32 fakeram7_128x64 fakeram7_256x256 fakeram_256x128} {
  read_liberty $library/$memory.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/demod.sdc
set_propagated_clock [all_clocks]

# SPEF=placement times the wires as the flow estimates them before routing
if {$::env(SPEF) eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$::env(SPEF) eq "global_routing"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_guides $::env(GUIDES)
  estimate_parasitics -global_routing
} else {
  read_spef $::env(SPEF)
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Repair names its buffers holdN, and the routed hold stage (flow/route_hold.tcl) route_hold_R_N,
# with the round R and the buffer's number N run together. A spare hold cell is left open, and counts as a hold buffer once
# an ECO has wired its output, so that a fix made with a spare is not missed.
proc is_spare_hold {inst} {
  regexp {^spare_[a-z0-9]+_hold_[0-9]+$} [$inst getName]
}

proc is_hold_buffer {inst} {
  if {[regexp {^(hold[0-9]+|route_hold_[0-9]+_[0-9]+)$} [$inst getName]]} {
    return 1
  }
  expr {[is_spare_hold $inst] && [output_net $inst] ne "NULL"}
}

# a pin of a spare cell, found by name
proc on_spare {pin} {
  string match spare_*/* $pin
}

# the clock gate or port that a register's clock comes from
proc clock_source {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    set clock [$inst findITerm clk]
  }
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return none
  }
  set net [$clock getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return port:[[lindex [$net getBTerms] 0] getName]
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return gate:[$source getName]
    }
    set net [[$source findITerm A] getNet]
  }
  return unknown
}

proc clock_arrival {pin edge} {
  with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
  if {![regexp {\((clk_[a-z]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return {}
  }
  return [expr {$edge eq "early" ? $early : $late}]
}

# the shortest path through a buffer, and the delay that hold buffers add to it
# With functional set, the shortest path that ends neither at a scan input nor at a scan output.
proc worst_path {inst {functional 0}} {
  set count [expr {$functional ? 200 : 1}]
  set ends [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min -group_path_count $count \
              -endpoint_path_count 1]
  if {$functional} {
    set ends [lmap end $ends {
      set name [get_full_name [get_property $end endpoint]]
      expr {[string match */SI $name] || [string match scan_out* $name] ? [continue] : $end}
    }]
  }
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set added 0.0
  set before {}
  set inside 0
  foreach point [get_property $end points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set held [regexp {^(hold[0-9]+|route_hold_[0-9]+_[0-9]+|spare_[a-z0-9]+_hold_[0-9]+)/[AY]$} $pin]
    if {$held && !$inside} {
      set inside 1
    } elseif {!$held && $inside} {
      set added [expr {$added + $arrival - $before}]
      set inside 0
    }
    if {!$held} {
      set before $arrival
    }
  }
  return [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
            [get_property $end slack] $added]
}

proc pin_inst {pin} {
  return [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
}

proc endpoint_class {start end} {
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    return ports
  }
  if {[string match */SI $end]} {
    return scan
  }
  set inst [[pin_inst $end] getName]
  if {[string match *u_macro $inst]} {
    return memory_inputs
  }
  if {[regexp {^u_fft\.u_delay[0-9]} $inst]} {
    return fft_delay_registers
  }
  if {[string match u_symbuf.* $inst]} {
    return symbol_buffer
  }
  return other
}

# the register, memory and clock gate inputs and the output ports that a cell drives, through
# combinational cells
proc endpoints_behind {inst} {
  set found {}
  set seen {}
  set pending [list [output_net $inst]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} [$master getName]]} {
        lappend found [$load getName]/[[$iterm getMTerm] getName]
      } else {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# the link that a scan path runs on: within one leaf clock net, between two, from a spare flop or
# to one, or from a scan input port
proc link_class {start end} {
  if {[string first / $start] < 0} {
    return port
  }
  set launch [pin_inst $start]
  set capture [pin_inst $end]
  if {[string match spare_* [$launch getName]] || [string match spare_* [$capture getName]]} {
    return spare
  }
  set launch_clock [$launch findITerm CLK]
  set capture_clock [$capture findITerm CLK]
  if {$launch_clock eq "NULL" || $capture_clock eq "NULL"} {
    return other_leaf
  }
  expr {[$launch_clock getNet] eq [$capture_clock getNet] ? "same_leaf" : "other_leaf"}
}

# Each buffer goes to the class of the shortest path through it. A buffer that is a spare, or
# whose path starts or ends at a spare, stays in that class and is also counted apart.
set classes {}
set endpoints {}
set area_of {}
set masters {}
set spare_classes {}
set spare_area_of {}
set spare_endpoints {}
set spare_holds 0
set spare_holds_wired 0
set unclassified 0
set link_classes {}
set buffers_at {}
set all_masters {}
foreach inst [$block getInsts] {
  if {[is_spare_hold $inst]} {
    incr spare_holds
  }
  if {![is_hold_buffer $inst]} {
    continue
  }
  if {[is_spare_hold $inst]} {
    incr spare_holds_wired
  }
  set path [worst_path $inst]
  if {![llength $path]} {
    incr unclassified
    continue
  }

  # A buffer with any functional endpoint behind it is functional, and takes the class of the
  # shortest functional path through it. The rest serve scan inputs and scan outputs alone.
  set functional {}
  foreach pin_name [endpoints_behind $inst] {
    if {![string match */SI $pin_name] && ![string match scan_out* $pin_name]} {
      lappend functional $pin_name
    }
  }
  if {![llength $functional]} {
    lassign $path start end slack added
    set class scan
  } else {
    if {[string match */SI [lindex $path 1]] || [string match scan_out* [lindex $path 1]]} {
      set path [worst_path $inst 1]
      if {![llength $path]} {
        error "hold_buffers: no timed path from [$inst getName] to its functional ends [lrange $functional 0 2]"
      }
    }
    lassign $path start end slack added
    set class [endpoint_class $start $end]
  }
  if {$class eq "scan"} {
    dict incr link_classes [link_class $start $end]
  }
  dict lappend buffers_at $end [[$inst getMaster] getName]
  dict incr all_masters [[$inst getMaster] getName]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  dict incr classes $class
  if {![dict exists $area_of $class]} {
    dict set area_of $class 0.0
  }
  dict set area_of $class [expr {[dict get $area_of $class] + $area}]
  dict lappend masters $class [$master getName]
  dict set endpoints $end [list $class $start $slack $added]
  if {[on_spare [$inst getName]/Y] || [on_spare $start] || [on_spare $end]} {
    dict incr spare_classes $class
    if {![dict exists $spare_area_of $class]} {
      dict set spare_area_of $class 0.0
    }
    dict set spare_area_of $class [expr {[dict get $spare_area_of $class] + $area}]
    dict set spare_endpoints $end 1
  }
}
if {$unclassified} {
  error "hold_buffers: $unclassified hold buffers lie on no timed path"
}

set report [open $::env(REPORT) w]
puts $report [format "%-20s %8s %10s %10s" class buffers area_um2 endpoints]
set total 0
dict for {class count} $classes {
  set served 0
  dict for {end entry} $endpoints {
    if {[lindex $entry 0] eq $class} {
      incr served
    }
  }
  puts $report [format "%-20s %8d %10.2f %10d" $class $count [dict get $area_of $class] $served]
  incr total $count
  if {[dict exists $spare_classes $class]} {
    set served 0
    dict for {end entry} $endpoints {
      if {[lindex $entry 0] eq $class && [dict exists $spare_endpoints $end]} {
        incr served
      }
    }
    set label [expr {$class eq "scan" ? "on spare links" : "at spare cells"}]
    puts $report [format "  %-18s %8d %10.2f %10d" $label [dict get $spare_classes $class] \
                    [dict get $spare_area_of $class] $served]
  }
}
puts $report [format "%-20s %8d" total $total]
puts $report "spare hold cells $spare_holds, $spare_holds_wired of them wired in and counted above"
puts $report ""

# masters by class
dict for {class names} $masters {
  set counts {}
  foreach name $names {
    dict incr counts $name
  }
  puts $report "$class: [join [lmap {name count} $counts {string cat $name " " $count}] {, }]"
}
puts $report ""

# skew and clock source at each endpoint: launch arrival early, capture arrival late
puts $report [format "%-20s %-60s %-50s %8s %8s %8s %8s %8s %s" class endpoint start slack added launch capture skew same_source]
dict for {end entry} $endpoints {
  lassign $entry class start slack added
  set line [format "%-20s %-60s %-50s %8.1f %8.1f" $class $end $start $slack $added]
  if {$class eq "ports" || [string first / $start] < 0 || [string first / $end] < 0} {
    puts $report $line
    continue
  }
  set start_inst [pin_inst $start]
  set end_inst [pin_inst $end]
  set end_clock [expr {[$end_inst findITerm CLK] ne "NULL" ? "CLK" : "clk"}]
  set launch [clock_arrival $start early]
  set capture [clock_arrival [$end_inst getName]/$end_clock late]
  if {$launch eq {} || $capture eq {}} {
    puts $report $line
    continue
  }
  set same [expr {[clock_source $start_inst] eq [clock_source $end_inst]}]
  puts $report [format "%s %8.1f %8.1f %8.1f %d %s %s" $line $launch $capture [expr {$capture - $launch}] $same \
                  [clock_source $start_inst] [clock_source $end_inst]]
}
close $report

# scan buffers by link, buffers by master, and the ends that take more than one
set report [open [file rootname $::env(REPORT)]_links.rpt w]
puts $report "scan hold buffers by link"
foreach link {same_leaf other_leaf spare port} {
  puts $report [format "  %-12s %6d" $link [expr {[dict exists $link_classes $link] ? [dict get $link_classes $link] : 0}]]
}
puts $report "hold buffers by master"
foreach master [lsort [dict keys $all_masters]] {
  puts $report [format "  %-28s %6d" $master [dict get $all_masters $master]]
}
set series {}
dict for {end names} $buffers_at {
  if {[llength $names] > 1} {
    dict lappend series [lindex [dict get $endpoints $end] 0] [list $end $names]
  }
}
puts $report "ends whose shortest path carries more than one hold buffer"
dict for {class entries} $series {
  set cells [tcl::mathop::+ {*}[lmap entry $entries {llength [lindex $entry 1]}]]
  puts $report [format "  %-20s %6d ends %6d buffers" $class [llength $entries] $cells]
}
dict for {class entries} $series {
  foreach entry [lrange [lsort -decreasing -command {apply {{a b} {
      expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $entries] 0 9] {
    lassign $entry end names
    set counts {}
    foreach name $names {
      dict incr counts $name
    }
    puts $report "  $class $end: [join [lmap {name count} $counts {string cat $count x $name}] {, }]"
  }
}
close $report
