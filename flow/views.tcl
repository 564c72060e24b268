# usage: MODE=func|shift GRADE=1200|1060 or CORNER=SS|TT|FF, RESULTS_DIR=FOLDER VIEWS_DIR=FOLDER
# router flow/views.tcl, from the project root; the modes first, since each corner's Liberty is
# timed with the func SDC of the 1.2 GHz grade
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set kit build/kit/asap7
set rules $kit/rcx_patterns.rules

# One corner is loaded in each session. With several, every view would take the slow corner's
# clock-to-output and hide hold misses at the level above.
proc read_corner {corner} {
  set library build/kit/asap7/lib/NLDM
  foreach vt {LVT SLVT RVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set path [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
      if {[llength $path] != 1} {
        error "views: no $group $vt Liberty for $corner"
      }
      read_liberty $path
    }
  }
  foreach memory {fakeram7_256x32 fakeram7_128x64 fakeram7_256x256 fakeram_256x128} {
    read_liberty $library/$memory.lib
  }
}

proc extract {rules} {
  extract_parasitics -ext_model_file $rules
  set spef [file join $::env(VIEWS_DIR) extracted.spef]
  write_spef $spef
  read_spef $spef
  return $spef
}

# SDC by mode and grade, and the abstract
# The port budgets are written against the routed tree, with the reference pins they chose.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set grade $::env(GRADE)
  read_corner SS
  read_db $results/6_final.odb
  file delete [extract $rules]
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  read_sdc constraints/demod.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/demod_${mode}_$grade.sdc
  if {$mode eq "func" && $grade eq "1200"} {
    write_abstract_lef -bloat_occupied_layers $views/demod.lef
  }
  exit
}

# Liberty and SPEF by corner
# The timing model reads the func SDC without its driving cells, which would otherwise be counted
# into every arc from the clock port.
set corner $::env(CORNER)
read_corner $corner
read_db $results/6_final.odb
file rename -force [extract $rules] $views/demod_$corner.spef

set channel [open $views/demod_func_1200.sdc r]
set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_driving_cell\s}]
close $channel
set model_sdc [file join $views model_func.sdc]
set channel [open $model_sdc w]
puts $channel [join $lines "\n"]
close $channel
read_sdc $model_sdc
file delete $model_sdc
write_timing_model -library_name demod_$corner $views/demod_$corner.lib
