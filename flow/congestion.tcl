#!/usr/bin/env tclsh
# usage: tclsh flow/congestion.tcl GLOBAL_ROUTE_LOG
# Prints the first full route's congestion table and fails on overflow.

set channel [open [lindex $argv 0] r]
set lines [split [read $channel] "\n"]
close $channel

set start [lsearch -regexp $lines {Final congestion report:}]
if {$start < 0} {
  puts stderr "congestion: no congestion report in [lindex $argv 0]"
  exit 1
}
set end [lsearch -start $start -regexp $lines {^Total\s}]
if {$end < 0} {
  puts stderr "congestion: no total in the congestion report of [lindex $argv 0]"
  exit 1
}
puts [join [lrange $lines [expr {$start + 1}] $end] "\n"]

# the last column of the total is the overflow of all layers
if {![regexp {/\s*(\d+)\s*$} [lindex $lines $end] -> overflow]} {
  puts stderr "congestion: unreadable total: [lindex $lines $end]"
  exit 1
}
if {$overflow > 0} {
  puts "congestion: FAIL overflow of $overflow"
  exit 1
}
puts "congestion: PASS no overflow"
