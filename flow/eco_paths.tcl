# usage: CORNER=SS|TT|FF ODB=FILE SPEF=FILE ECO_MAP=FILE router flow/eco_paths.tcl, from the project root
# Worst setup and hold path through each net that a fix's map changes, at one corner.
set corner $::env(CORNER)
set library build/kit/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set path [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    if {[llength $path] != 1} {
      error "eco_paths: no $group $vt Liberty for $corner"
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

set map [open $::env(ECO_MAP)]
set nets {}
foreach line [split [read $map] \n] {
  lassign [split $line \t] kind instance pin old new
  if {$kind in {new_net net}} {
    lappend nets $new
  }
}
close $map

foreach name $nets {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts [format "eco_paths %s %-5s %-24s untimed" $corner $check $name]
      continue
    }
    set path [lindex $paths 0]
    puts [format "eco_paths %s %-5s %-24s %8.1f ps  %s -> %s" $corner $check $name \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
