# usage: MODE=shift|flow CORNER=SS|FF GRADE=1200|1060 [KIT=FOLDER] [NETLIST=FILE] sta checks/scan_enable.tcl,
# from a folder that holds constraints/
set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : "build/kit/asap7"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "checks/scan_enable.v"}]
set mode $::env(MODE)
set corner $::env(CORNER)
set clocks {clk_core clk_sample clk_reg}

# Liberty of the corner
# The kit's SIMPLE libraries give timing groups on output pins, which OpenSTA reports (1212) and ignores.
suppress_msg 1212
set library $kit/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
foreach memory {fakeram7_256x32 fakeram7_128x64 fakeram7_256x256 fakeram_256x128} {
  read_liberty $library/$memory.lib
}
read_verilog $netlist
link_design demod

# The flow reads demod.sdc alone, with both modes on the mission clocks.
if {$mode eq "shift"} {
  read_sdc constraints/shift.sdc
} elseif {$mode ne "flow"} {
  error "scan enable: MODE is shift or flow, not '$mode'"
}
read_sdc constraints/demod.sdc

# {end {launching clock slack}}, the worst path of each clock whose delay on scan_en reaches the end
# The launching clock is read off each path. Once any search has run, OpenSTA 3.1 finds no path
# for -from a clock together with -through.
proc slacks {side pins} {
  set found {}
  set paths [find_timing_paths -path_delay $side -from [get_ports scan_en] -to $pins \
               -group_path_count 1000000 -endpoint_path_count 12]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set clock [get_name [get_property $path startpoint_clock]]
    set slack [get_property $path slack]
    if {![dict exists $found $end $clock] || $slack < [dict get $found $end $clock]} {
      dict set found $end $clock $slack
    }
  }
  return $found
}

proc worst {found} {
  set values [concat {*}[lmap times [dict values $found] {dict values $times}]]
  expr {[llength $values] ? [format "%.1f ps" [tcl::mathfunc::min {*}$values]] : "none"}
}

# paths to every scan and test enable
set pins [get_pins */SE]
set all_hold [slacks min $pins]
set all_setup [slacks max $pins]

# enables by clock
set ends {}
foreach pin $pins {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set found [lmap clock [get_property [get_pins $cell/CLK] clocks] {get_name $clock}]
  dict lappend ends [lindex $found 0] [get_full_name $pin]
}

# hold against the own clock alone, setup against any
set failures {}
set total 0
foreach clock $clocks {
  if {![dict exists $ends $clock]} {
    lappend failures "no scan or test enable on $clock"
    continue
  }
  set names [dict get $ends $clock]
  incr total [llength $names]
  set hold [dict filter $all_hold script {name times} {expr {$name in $names}}]
  set setup [dict filter $all_setup script {name times} {expr {$name in $names}}]
  foreach name $names {
    if {![dict exists $hold $name $clock]} {
      lappend failures "$name on $clock has no hold check from scan_en"
    }
    if {![dict exists $setup $name]} {
      lappend failures "$name on $clock has no setup check from scan_en"
    }
    if {[dict exists $hold $name]} {
      foreach other [dict keys [dict get $hold $name]] {
        if {$other ne $clock} {
          lappend failures "$name on $clock is checked for hold against scan_en's delay on $other"
        }
      }
    }
  }
  # The small netlist has neither a clock tree nor wires, so slacks are printed and not judged.
  puts [format "scan enable, %s at %s: %-10s %d ends, worst hold %s, worst setup %s" \
          $mode $corner $clock [llength $names] [worst $hold] [worst $setup]]
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "scan enable: FAIL [llength $failures] faults over $total ends in $mode at $corner"
  exit 1
}
puts "scan enable: PASS $total ends in $mode at $corner"
