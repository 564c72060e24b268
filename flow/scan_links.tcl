# usage: ODB=FILE SPEF=FILE OUT=PREFIX [ORDER=1] router flow/scan_links.tcl, from the project root
# Every scan link of a routed layout at FF in shift mode: its class (same leaf net, other leaf,
# spare link, port), the clock skew at FF, and the buffers and inverters on it. With ORDER=1 the
# leaf order is also computed on the same database, without changing it, and its links are
# classed and given the buffer count that this layout's rates predict.
source [file join [file dirname [info script]] scan_leaf_order.tcl]

foreach name {ODB SPEF OUT} {
  if {![info exists ::env($name)]} {
    error "scan_links: $name is not set"
  }
}
set library build/kit/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set path [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}_FF_nldm_${date}.lib*]
    if {[llength $path] != 1} {
      error "scan_links: no $group $vt Liberty for FF"
    }
    read_liberty $path
  }
}
foreach memory {fakeram7_256x32 fakeram7_128x64 fakeram7_256x256 fakeram_256x128} {
  read_liberty $library/$memory.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
read_sdc constraints/demod.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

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
  expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the scan load reached from a net through repeaters, with the repeaters on the way
proc scan_load {net} {
  set pending [list [list $net {}]]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net cells
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $cells]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop [$inst getName] $cells]
      } elseif {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
        lappend pending [list [output_net $inst] [concat $cells [list [$inst getName]]]]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan_links: [llength $found] scan loads on [$net getName]"
  }
  return [lindex $found 0]
}

proc place_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  list [expr {[$box xCenter] / $micron}] [expr {[$box yCenter] / $micron}]
}

proc port_place {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  list [expr {[$box xCenter] / $micron}] [expr {[$box yCenter] / $micron}]
}

# early clock arrival at FF
set arrivals {}
proc arrival {name edge} {
  global arrivals
  if {![dict exists $arrivals $name]} {
    with_output_to_variable text {report_arrival -digits 3 [get_pins $name/CLK]}
    if {![regexp {\(clk_[a-z]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "scan_links: no clock arrival at $name/CLK"
    }
    dict set arrivals $name [list $early $late]
  }
  lindex [dict get $arrivals $name] [expr {$edge eq "early" ? 0 : 1}]
}

proc leaf_of {name} {
  [[[ord::get_db_block] findInst $name] findITerm CLK] getNet
}

proc link_class {launch capture} {
  if {$launch eq {} || $capture eq {}} {
    return port
  }
  if {[string match spare_* $launch] || [string match spare_* $capture]} {
    return spare
  }
  expr {[[leaf_of $launch] getName] eq [[leaf_of $capture] getName] ? "same_leaf" : "other_leaf"}
}

proc skew_bin {skew} {
  foreach limit {-20 -10 -5 0 5 10 20} {
    if {$skew < $limit} {
      return "<$limit"
    }
  }
  return ">=20"
}

# links of the layout
set links {}
set chains {}
set lengths {}
for {set chain 0} {$chain < 12} {incr chain} {
  set names {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set launch {}
  while {1} {
    lassign [scan_load $net] kind target cells
    set capture [expr {$kind eq "flop" ? $target : {}}]
    lappend links [list $chain $launch $capture $cells]
    if {$kind eq "port"} {
      break
    }
    lappend names $target
    set launch $target
    set net [output_net [$block findInst $target]]
  }
  dict set chains $chain $names
  dict set lengths $chain [llength $names]
}

# a hold buffer on a link whose output net also drives a load off the link; the hold report counts
# such a buffer as functional when a functional endpoint lies behind it (design review H1)
proc off_link_loads {cells capture} {
  global block
  set found {}
  set chain [concat $cells [list $capture]]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    set cell [lindex $cells $i]
    set next [lindex $chain [expr {$i + 1}]]
    set net [output_net [$block findInst $cell]]
    if {![regexp {^hold[0-9]+$} $cell]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [[$iterm getInst] getName]
      set pin [[$iterm getMTerm] getName]
      if {$load eq $next && ($load ne $capture || $pin eq "SI")} {
        continue
      }
      lappend found [list $cell $load/$pin]
    }
  }
  return $found
}
set shared {}

set table [open $::env(OUT)_links.tsv w]
puts $table "chain\tlaunch\tcapture\tclass\tlaunch_ps\tcapture_ps\tskew_ps\tcells\thold_buffers\tlength_um"
set summary {}
foreach link $links {
  lassign $link chain launch capture cells
  set class [link_class $launch $capture]
  set holds [llength [lsearch -all -regexp $cells {^hold[0-9]+$}]]
  if {$capture ne {}} {
    foreach entry [off_link_loads $cells $capture] {
      lappend shared [concat [list $chain $launch $capture] $entry]
    }
  }
  set from [expr {$launch eq {} ? [port_place "scan_in\[$chain\]"] : [place_of $launch]}]
  set to [expr {$capture eq {} ? [port_place "scan_out\[$chain\]"] : [place_of $capture]}]
  set length [leaf_distance $from $to]
  set skew {}
  set launch_ps {}
  set capture_ps {}
  if {$class ne "port"} {
    set launch_ps [arrival $launch early]
    set capture_ps [arrival $capture early]
    set skew [expr {$capture_ps - $launch_ps}]
  }
  puts $table [join [list $chain $launch $capture $class $launch_ps $capture_ps $skew [llength $cells] $holds \
                       [format %.2f $length]] "\t"]
  dict incr summary "$class links"
  dict incr summary "$class cells" [llength $cells]
  dict incr summary "$class hold_buffers" $holds
  if {[llength $cells]} {
    dict incr summary "$class buffered"
  }
  if {![dict exists $summary "$class length"]} {
    dict set summary "$class length" 0.0
  }
  dict set summary "$class length" [expr {[dict get $summary "$class length"] + $length}]
  if {$skew ne {}} {
    set bin "$class [skew_bin $skew]"
    dict incr summary "$bin links"
    if {[llength $cells]} {
      dict incr summary "$bin buffered"
    }
  }
}
close $table

set report [open $::env(OUT)_links.rpt w]
puts $report "scan links of [file tail $::env(ODB)] at FF in shift mode"
puts $report [format "%-12s %8s %10s %8s %8s %12s %12s" class links buffered share cells hold_buffers length_um]
set totals {links 0 buffered 0 cells 0 hold_buffers 0 length 0.0}
foreach class {same_leaf other_leaf spare port} {
  if {![dict exists $summary "$class links"]} {
    continue
  }
  set count [dict get $summary "$class links"]
  set buffered [expr {[dict exists $summary "$class buffered"] ? [dict get $summary "$class buffered"] : 0}]
  puts $report [format "%-12s %8d %10d %7.1f%% %8d %12d %12.0f" $class $count $buffered \
                  [expr {100.0 * $buffered / $count}] [dict get $summary "$class cells"] \
                  [dict get $summary "$class hold_buffers"] [dict get $summary "$class length"]]
  foreach key {links buffered cells hold_buffers length} {
    set value [expr {$key eq "buffered" ? $buffered : [dict get $summary "$class $key"]}]
    dict set totals $key [expr {[dict get $totals $key] + $value}]
  }
}
puts $report [format "%-12s %8d %10d %7.1f%% %8d %12d %12.0f" total [dict get $totals links] \
                [dict get $totals buffered] [expr {100.0 * [dict get $totals buffered] / [dict get $totals links]}] \
                [dict get $totals cells] [dict get $totals hold_buffers] [dict get $totals length]]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict incr leaves [[[$inst findITerm CLK] getNet] getName]
  }
}
set sizes [lsort -integer [dict values $leaves]]
puts $report "scan flops on [dict size $leaves] leaf nets, median [lindex $sizes [expr {[llength $sizes] / 2}]] a net"
set shared_cells [lsort -unique [lmap entry $shared {lindex $entry 3}]]
puts $report "hold buffers on links that also drive a load off the link: [llength $shared_cells]"
foreach entry $shared {
  lassign $entry chain launch capture cell load
  puts $report "  chain $chain, $launch to $capture: $cell also drives $load"
}
puts $report ""
puts $report "buffered links by skew at FF (early clock arrival at the capture less at the launch, ps)"
puts $report [format "%-12s %-6s %8s %10s %8s" class skew links buffered share]
foreach class {same_leaf other_leaf spare} {
  foreach limit {-20 -10 -5 0 5 10 20} {
    foreach bin [list "<$limit"] {
      if {[dict exists $summary "$class $bin links"]} {
        set count [dict get $summary "$class $bin links"]
        set buffered [expr {[dict exists $summary "$class $bin buffered"] ? [dict get $summary "$class $bin buffered"] : 0}]
        puts $report [format "%-12s %-6s %8d %10d %7.1f%%" $class $bin $count $buffered [expr {100.0 * $buffered / $count}]]
      }
    }
  }
  if {[dict exists $summary "$class >=20 links"]} {
    set count [dict get $summary "$class >=20 links"]
    set buffered [expr {[dict exists $summary "$class >=20 buffered"] ? [dict get $summary "$class >=20 buffered"] : 0}]
    puts $report [format "%-12s %-6s %8d %10d %7.1f%%" $class ">=20" $count $buffered [expr {100.0 * $buffered / $count}]]
  }
}

# the leaf order on this database
if {[info exists ::env(ORDER)] && $::env(ORDER)} {
  set chains_of_clock [dict create \
    clk_core [list {0 1 2 3 4 5 6 7 8 9} [lmap chain {0 1 2 3 4 5 6 7 8 9} {dict get $lengths $chain}]] \
    clk_sample [list {10} [list [dict get $lengths 10]]] \
    clk_reg [list {11} [list [dict get $lengths 11]]]]
  set order [leaf_order_chains $block $chains_of_clock ""]
  set counts {}
  set predicted_class 0.0
  set predicted_bin 0.0
  set predicted_cells 0.0
  set predicted_holds 0.0
  set length_total 0.0
  set order_table [open $::env(OUT)_order.tsv w]
  puts $order_table "chain\tlaunch\tcapture\tclass\tskew_ps\tlength_um"
  dict for {chain names} $order {
    set launch {}
    foreach capture [concat $names [list {}]] {
      set class [link_class $launch $capture]
      set from [expr {$launch eq {} ? [port_place "scan_in\[$chain\]"] : [place_of $launch]}]
      set to [expr {$capture eq {} ? [port_place "scan_out\[$chain\]"] : [place_of $capture]}]
      set length [leaf_distance $from $to]
      set length_total [expr {$length_total + $length}]
      set skew {}
      if {$class ne "port"} {
        set skew [expr {[arrival $capture early] - [arrival $launch early]}]
      }
      puts $order_table [join [list $chain $launch $capture $class $skew [format %.2f $length]] "\t"]
      dict incr counts $class
      set class_links [dict get $summary "$class links"]
      set class_buffered [expr {[dict exists $summary "$class buffered"] ? [dict get $summary "$class buffered"] : 0}]
      set rate [expr {double($class_buffered) / $class_links}]
      set predicted_class [expr {$predicted_class + $rate}]
      set predicted_cells [expr {$predicted_cells + double([dict get $summary "$class cells"]) / $class_links}]
      set predicted_holds [expr {$predicted_holds + double([dict get $summary "$class hold_buffers"]) / $class_links}]
      if {$skew ne {} && [dict exists $summary "$class [skew_bin $skew] links"]} {
        set bin "$class [skew_bin $skew]"
        set bin_buffered [expr {[dict exists $summary "$bin buffered"] ? [dict get $summary "$bin buffered"] : 0}]
        set rate [expr {double($bin_buffered) / [dict get $summary "$bin links"]}]
      }
      set predicted_bin [expr {$predicted_bin + $rate}]
      set launch $capture
    }
  }
  close $order_table
  puts $report ""
  puts $report "leaf order computed on this database"
  foreach class {same_leaf other_leaf spare port} {
    if {[dict exists $counts $class]} {
      puts $report [format "%-12s %8d links" $class [dict get $counts $class]]
    }
  }
  puts $report [format "estimated link length %.0f um, against %.0f um for the layout's chains" \
                  $length_total [dict get $totals length]]
  puts $report [format "buffered links predicted by class rates %.0f, by class and skew rates %.0f" \
                  $predicted_class $predicted_bin]
  puts $report [format "cells on links predicted by class rates %.0f, of them hold buffers %.0f" \
                  $predicted_cells $predicted_holds]
}
close $report
puts [read [open $::env(OUT)_links.rpt]]
