# spares stay where legalization put them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/3_place.v

# setup at the slow corner after detailed placement, by capture clock and by unit
# A unit is the first level of the instance path; ports count as their own unit.
proc unit_of {pin} {
  if {[regexp {^([^./]+)[./]} [get_full_name $pin] -> unit]} {
    return $unit
  }
  return port
}

set report [open $::env(RESULTS_DIR)/3_place_timing.rpt w]
puts $report [format "%-12s %10s %12s %10s %10s" clock period_ps worst_ps tns_ps failing]
set failing_paths {}
foreach clock {clk_core clk_sample clk_reg} {
  set ends [find_timing_paths -corner slow -to [get_clocks $clock] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  set worst 1e30
  set total 0.0
  set count 0
  foreach end $ends {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
      lappend failing_paths [list $clock $slack [get_property $end startpoint] [get_property $end endpoint]]
    }
  }
  puts $report [format "%-12s %10.1f %12.1f %10.1f %10d" $clock [get_property [get_clocks $clock] period] $worst $total $count]
}

puts $report "\nfailing endpoints by unit of start and end"
puts $report [format "%-12s %-14s %-14s %8s %10s  %s" clock from to paths worst_ps "worst path"]
set groups {}
foreach path $failing_paths {
  lassign $path clock slack start end
  set key [list $clock [unit_of $start] [unit_of $end]]
  if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 1]} {
    set count [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 0] + 1 : 1}]
    dict set groups $key [list $count $slack "[get_full_name $start] -> [get_full_name $end]"]
  } else {
    dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
  }
}
foreach {key value} [lsort -stride 2 -real -index {1 1} $groups] {
  puts $report [format "%-12s %-14s %-14s %8d %10.1f  %s" {*}$key {*}$value]
}
close $report
