# usage: KIT=FOLDER NETLIST=demod.v SDC=demod_func_1200.sdc OUT=FOLDER router flow/readback_sdc.tcl
# One mode per session, which holds the netlist and the slow corner's Liberty alone, as a user of
# the views would.
set kit $::env(KIT)
set out $::env(OUT)
file mkdir $out

set sdc $::env(SDC)
foreach path [list $::env(NETLIST) $sdc] {
  if {![file readable $path]} {
    error "readback sdc: cannot read $path"
  }
}

set commands {
  current_design create_clock create_generated_clock group_path set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
  set_propagated_clock set_data_check set_disable_timing set_false_path set_ideal_latency
  set_ideal_network set_ideal_transition set_input_delay set_output_delay set_max_delay
  set_min_delay set_multicycle_path set_max_time_borrow set_case_analysis set_drive
  set_driving_cell set_fanout_load set_input_transition set_load set_logic_dc set_logic_one
  set_logic_zero set_max_area set_max_capacitance set_max_fanout set_max_transition
  set_min_capacitance set_operating_conditions set_port_fanout_number set_resistance
  set_timing_derate set_units set_wire_load_min_block_size set_wire_load_mode
  set_wire_load_model set_wire_load_selection_group set_hierarchy_separator
}

# Every line must be a plain SDC command with literal values: a variable, a source or a helper
# would need files that the views do not carry.
proc foreign_lines {path commands} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set found {}
  set number 0
  set statement {}
  set first 0
  foreach line [split $text "\n"] {
    incr number
    if {$statement eq {}} {
      set first $number
    }
    append statement $line "\n"
    if {[string index $line end] eq "\\"} {
      continue
    }
    set body [string trim $statement]
    set statement {}
    if {$body eq {} || [string index $body 0] eq "#"} {
      continue
    }
    set command [lindex [regexp -inline {^\S+} $body] 0]
    if {$command ni $commands} {
      lappend found "$path:$first: command $command"
    } elseif {[regexp {\$(::)?[A-Za-z_]} [regsub -all {\$_[A-Z]+_[A-Z0-9_]*} $body {}]]} {
      lappend found "$path:$first: variable in '[string range $body 0 60]'"
    } elseif {[regexp {\[\s*(source|at_mean_arrival|mean_clock_arrival|info|file|exec)\M} $body]} {
      lappend found "$path:$first: helper in '[string range $body 0 60]'"
    }
  }
  return $found
}

set library $kit/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set path [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*]
    if {[llength $path] != 1} {
      error "readback sdc: no $group $vt Liberty for SS"
    }
    read_liberty $path
  }
}
foreach memory {fakeram7_256x32 fakeram7_128x64 fakeram7_256x256 fakeram_256x128} {
  read_liberty $library/$memory.lib
}
read_verilog $::env(NETLIST)
link_design demod

set lines {}
set faults {}
foreach line [foreign_lines $sdc $commands] {
  lappend faults "needs a project file or helper: $line"
}

with_output_to_variable messages {
  set status [catch {read_sdc $sdc} error]
}
if {$status} {
  lappend faults "read_sdc failed: $error"
}
set count 0
foreach message [split $messages "\n"] {
  if {[regexp {^\[(WARNING|ERROR)} $message]} {
    lappend faults $message
  }
  if {[string trim $message] ne {}} {
    incr count
  }
}

set name [file tail $sdc]
set clocks [lmap clock [all_clocks] {format "%s %.1f" [get_name $clock] [get_property $clock period]}]
lappend lines "$name: clocks [join $clocks {, }]"
lappend lines "$name: [llength [get_ports [all_inputs]]] inputs, [llength [get_ports [all_outputs]]] outputs, $count lines of messages while reading"
set channel [open $sdc r]
if {![regexp -line {^\s*set_units\M} [read $channel]]} {
  lappend lines "$name: no set_units, so its times follow the first Liberty read (ps for the kit)"
}
close $channel

set report [open [file join $out [file rootname $name].rpt] w]
foreach fault $faults {
  lappend lines "FAIL $fault"
}
lappend lines "readback sdc $name: [expr {[llength $faults] ? "FAIL [llength $faults] faults" : "PASS"}]"
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
exit [expr {[llength $faults] ? 1 : 0}]
