# usage: SOURCE_DIR=FOLDER RESULTS_DIR=FOLDER PARASITICS=FOLDER router flow/eco.tcl, from the project root
set source $::env(SOURCE_DIR)
set results $::env(RESULTS_DIR)
set parasitics $::env(PARASITICS)
set kit build/kit/asap7
set library $kit/lib/NLDM

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT RVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty -corner $corner [glob $library/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
    }
  }
  foreach memory {fakeram7_256x32 fakeram7_128x64 fakeram7_256x256 fakeram_256x128} {
    read_liberty -corner $corner $library/$memory.lib
  }
}
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source $kit/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $parasitics/SS.spef
read_spef -corner fast $parasitics/FF.spef
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

report_tns
report_tns -min
report_wns
report_wns -min

# pins of every net and places of every cell, to find what the repair touched
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation] \
        [[[$iterm getInst] getMaster] getName]
    }]]
  }
  return $pins
}

# fill out, placed cells held
remove_fillers
set before [net_pins]
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}

# repair
# A hold margin just under 0 keeps the repair to the ends that fail, which a routed database can
# take without routing much of it again.
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin -0.01
detailed_placement
foreach name $held {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# The router keeps the wires of nets whose pins are unchanged. Those of changed nets are
# destroyed, so that they are routed anew.
set after [net_pins]
set changed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
utl::report "eco: $changed nets to route again"
global_route -end_incremental
detailed_route -output_drc $results/eco_drc.rpt -verbose 1

# fill and supplies
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
write_def $results/6_1_fill.def
