#!/usr/bin/env tclsh
# usage: tclsh flow/cell_report.tcl NETLIST.v LEF..

set netlist [lindex $argv 0]
set lefs [lrange $argv 1 end]

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc value_or {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# outlines
array set size {}
foreach lef $lefs {
  set master {}
  foreach line [split [read_text $lef] "\n"] {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      set master $name
    } elseif {$master ne {} && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      set size($master) [expr {$width * $height}]
      set master {}
    }
  }
}

# instances by unit, the first level of the instance path
set counts {}
set total_cells 0
set unknown {}
set vt_counts {}
set in_top 0
foreach line [split [read_text $netlist] "\n"] {
  if {[regexp {^\s*module\s+(\S+)} $line]} {
    set in_top 1
    continue
  }
  if {!$in_top || ![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\($} $line -> master instance]} {
    continue
  }
  if {$master in {module input output inout wire assign}} {
    continue
  }
  if {![info exists size($master)]} {
    dict incr unknown $master
    continue
  }
  set instance [string trimleft $instance "\\"]
  set unit top
  if {[regexp {^([^./]+)[./]} $instance -> first]} {
    set unit $first
  }
  set kind cell
  if {[string match fakeram* $master]} {
    set kind macro
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
    set kind flop
  }
  dict update counts $unit entry {
    dict incr entry $kind
    dict set entry area [expr {[value_or $entry area 0.0] + $size($master)}]
  }
  if {$kind ne "macro"} {
    incr total_cells
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
    dict incr vt_counts $flavour
  }
}
if {[dict size $unknown]} {
  puts stderr "cell_report: no outline for [dict keys $unknown]"
  exit 1
}

puts [format "%-12s %8s %8s %6s %12s" unit cells flops macros "area um2"]
set sums {cell 0 flop 0 macro 0 area 0.0}
foreach unit [lsort [dict keys $counts]] {
  set entry [dict get $counts $unit]
  set cells [expr {[value_or $entry cell 0] + [value_or $entry flop 0]}]
  puts [format "%-12s %8d %8d %6d %12.1f" $unit $cells [value_or $entry flop 0] \
            [value_or $entry macro 0] [dict get $entry area]]
  foreach key {cell flop macro} {
    dict incr sums $key [value_or $entry $key 0]
  }
  dict set sums area [expr {[dict get $sums area] + [dict get $entry area]}]
}
puts [format "%-12s %8d %8d %6d %12.1f" total [expr {[dict get $sums cell] + [dict get $sums flop]}] \
          [dict get $sums flop] [dict get $sums macro] [dict get $sums area]]
puts ""
foreach flavour [lsort [dict keys $vt_counts]] {
  set count [dict get $vt_counts $flavour]
  puts [format "threshold %-4s %8d cells %6.1f%%" $flavour $count [expr {100.0 * $count / $total_cells}]]
}
