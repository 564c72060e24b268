# usage: CORNER=SS|TT|FF KIT=FOLDER LIB=demod_SS.lib REFERENCE=sta.tsv OUT=FOLDER router flow/readback_lib.tcl,
# from the project root; REFERENCE is the sign-off's record of the same mode and corner
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

foreach path [list $::env(LIB) $::env(REFERENCE)] {
  if {![file readable $path]} {
    error "readback lib: cannot read $path"
  }
}

# Mean clock arrival at the port registers, as the sign-off found it for this corner. The port
# budgets count from there.
set mean {}
set channel [open $::env(REFERENCE) r]
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "reference"} {
    dict set mean [lindex $fields 1] [expr {[lindex $fields 3] * 1000.0}]
  }
}
close $channel
foreach clock {clk_core clk_sample clk_reg} {
  if {![dict exists $mean $clock]} {
    error "readback lib: no mean arrival of $clock in $::env(REFERENCE)"
  }
}

# one corner per session: the block's model and the driving cell of the same corner
if {[catch {read_liberty $::env(LIB)} error]} {
  puts "readback lib $corner: FAIL cannot read $::env(LIB): $error"
  exit 1
}
set model [sta::find_liberty_cell demod]
if {$model eq "NULL"} {
  error "readback lib: no cell demod in $::env(LIB)"
}
set driver_lib [glob -nocomplain $::env(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*.lib*]
if {[llength $driver_lib] != 1} {
  error "readback lib: no INVBUF LVT Liberty for $corner"
}
read_liberty $driver_lib

# top with every pin of the block on a port of the same name
set widths {}
set directions {}
set iterator [$model liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set direction [get_property $port direction]
  if {$direction in {power ground}} {
    continue
  }
  set bits [list [$port name]]
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits [[$members next] name]
    }
    $members finish
  }
  foreach bit $bits {
    if {[regexp {^(\w+)\[(\d+)\]$} $bit -> base index]} {
      dict lappend widths $base $index
    } else {
      dict set widths $bit {}
    }
    dict set directions [lindex [split $bit {[}] 0] $direction
  }
}
$iterator finish

set declarations {}
set connections {}
dict for {name indexes} $widths {
  set range [expr {[llength $indexes] ? "\[[tcl::mathfunc::max {*}$indexes]:[tcl::mathfunc::min {*}$indexes]\] " : ""}]
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections "    .$name\($name\)"
}
set top [file join $out top_$corner.v]
set channel [open $top w]
puts $channel "module readback_top ([join [dict keys $widths] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  demod u_demod (\n[join $connections ",\n"]\n  );\nendmodule"
close $channel
read_verilog $top
link_design readback_top

# Clocks, uncertainty, case analysis and port budgets come from the block's own constraints. Each
# budget is taken against a virtual twin of its clock whose edge comes at the mean arrival, as
# the budgets count from there.
# The clocks are propagated, so that the model's clock tree paths are added. With ideal clocks the
# timer takes the insertion off again.
set_units -time ps -capacitance fF
source constraints/func.sdc
source constraints/clocks.sdc
set_propagated_clock [all_clocks]
foreach {clock period} [list clk_core $::core_period clk_sample $::sample_period clk_reg $::register_period] {
  set twin ${clock}_mean
  create_clock -name $twin -period $period
  set_clock_latency -source [dict get $mean $clock] [get_clocks $twin]
  set_clock_uncertainty -setup [expr {ceil(0.03 * $period * 10.0) / 10.0}] [get_clocks $twin]
  set_clock_uncertainty -hold 10.0 [get_clocks $twin]
}
proc at_mean_arrival {clock} {
  list -clock [get_clocks ${clock}_mean]
}
source constraints/sample_port.sdc
source constraints/output_port.sdc
source constraints/register_port.sdc

# The model's arcs carry the block's derates already, so the environment's are taken off again.
source constraints/environment.sdc
unset_timing_derate

# slack by port, worst bit of each bus
proc worst {side direction port} {
  set end [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths -path_delay $side -group_path_count 1 $end [get_ports $port]]
  if {![llength $paths]} {
    return {}
  }
  get_property [lindex $paths 0] slack
}

set report [open [file join $out lib_$corner.tsv] w]
puts $report "port\tdirection\tsetup\thold"
set untimed {}
dict for {name indexes} $widths {
  if {[string match clk_* $name] || [string match scan_* $name] || [string match rst_* $name]} {
    continue
  }
  set pattern [expr {[llength $indexes] ? "$name\[*\]" : $name}]
  set direction [dict get $directions $name]
  set setup [worst max $direction $pattern]
  set hold [worst min $direction $pattern]
  if {$setup eq {} || $hold eq {}} {
    lappend untimed $name
  }
  puts $report "$name\t$direction\t$setup\t$hold"
}
close $report

report_checks -path_delay min_max -group_path_count 3 -format full_clock_expanded \
  -through [get_ports {out_valid out_ready in_valid reg_ack}] > [file join $out lib_$corner.rpt]

if {[llength $untimed]} {
  puts "readback lib $corner: FAIL no timed path through [join $untimed {, }]"
  exit 1
}
puts "readback lib $corner: [dict size $widths] ports, model [$model name] read and timed"
