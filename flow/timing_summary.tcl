# worst and total slack by capture clock: setup at the slow corner, hold at the fast one
proc write_timing_summary {path} {
  set report [open $path w]
  puts $report [format "%-12s %-6s %-6s %10s %12s %8s" clock check corner worst_ps tns_ps failing]
  foreach clock {clk_core clk_sample clk_reg} {
    foreach {check delay corner} {setup max slow hold min fast} {
      set ends [find_timing_paths -corner $corner -to [get_clocks $clock] -path_delay $delay \
                  -group_path_count 1000000 -endpoint_path_count 1]
      set worst 1e30
      set total 0.0
      set failing 0
      foreach end $ends {
        set slack [get_property $end slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      puts $report [format "%-12s %-6s %-6s %10.1f %12.1f %8d" $clock $check $corner $worst $total $failing]
    }
  }
  close $report
}
