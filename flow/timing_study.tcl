# usage: ODB=FILE SPEF=FILE OUT=FILE [GRADE=1200] [SLACK_MAX=ps] router flow/timing_study.tcl, from
# the project root
# The worst setup path to every clk_core endpoint of a routed layout at SS whose slack is at most
# SLACK_MAX (0 by default: the failing ones), in mission mode, on the flow's own extraction, with
# the constraints of the grade that GRADE names (OCV and uncertainty as the constraints set them). One line per endpoint: slack, endpoint, startpoint, cell count, and
# the instances on the path, for flow/timing_study.py to group by unit and path class.
set library build/kit/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set path [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*]
    if {[llength $path] != 1} {
      error "timing_study: no $group $vt Liberty for SS"
    }
    read_liberty $path
  }
}
foreach memory {fakeram7_256x32 fakeram7_128x64 fakeram7_256x256 fakeram_256x128} {
  read_liberty $library/$memory.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/demod.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set period [get_property [get_clocks clk_core] period]
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
set out [open $::env(OUT) w]
puts $out "# timing_study: [file tail $::env(ODB)], grade $::grade, clk_core period $period ps, SS, func, slack at most $slack_max ps"
set paths [find_timing_paths -path_delay max -to [get_clocks clk_core] -slack_max $slack_max \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set count 0
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set inst [file dirname $name]
    if {$inst ne "." && [lindex $insts end] ne $inst} {
      lappend insts $inst
    }
  }
  puts $out [format "%.1f\t%s\t%s\t%d\t%s" [get_property $path slack] $end $start [llength $insts] [join $insts " "]]
  incr count
}
close $out
puts "timing_study: $count clk_core endpoints with slack at most $slack_max ps written to $::env(OUT)"
report_worst_slack -max
