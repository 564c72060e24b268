# usage: SOURCE_DIR=FOLDER RESULTS_DIR=FOLDER EDITS=FILE router flow/eco_patch.tcl, from the project root
set release $::env(SOURCE_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set kit build/kit/asap7
set library $kit/lib/NLDM
set began [clock seconds]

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
read_db $release/6_final.odb
read_sdc $release/6_final.sdc
source $kit/setRC.tcl
set_propagated_clock [all_clocks]
source $kit/fastroute.tcl
source flow/global_route.tcl
set_dont_use {*x1p*_ASAP7* A2O1A1*xp* AOI*xp* HAxp* INVxp* MAJIxp* NAND*xp* NOR*xp* O2A1O1I*xp* OAI*xp* XNOR2xp*
  XOR2xp* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc report_step {text} {
  utl::report "eco [format %4d [expr {[clock seconds] - $::began}]] s: $text"
}

# pins of every signal net, with the places of their cells
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [concat \
      [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
      }] \
      [lmap bterm [$net getBTerms] {$bterm getName}]]]
  }
  return $pins
}

define_process_corner -ext_model_index 0 X
proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $::results/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::results/$name.spef
  }
}

# worst slack and failing ends, setup at both corners and hold at both
proc report_slack {title} {
  set line "eco slack $title:"
  foreach {check delay} {setup max hold min} {
    foreach corner {slow fast} {
      set ends [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
      set worst 1e30
      set failing 0
      foreach end $ends {
        set slack [get_property $end slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          incr failing
        }
      }
      append line [format " %s %s %.1f ps (%d failing)," $check [expr {$corner eq "slow" ? "SS" : "FF"}] $worst $failing]
    }
  }
  utl::report [string trimright $line ,]
}

# the clock port behind a pin, through the tree's buffers and the clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set input NULL
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net $input
  }
  return {}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# cells of the release, their masters and places
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return $places
}
set release_cells [cell_places]

# Fillers are taken out for the new cells and put back after, under their own names, wherever no
# new cell stands, so that the rest of the release's fill is unchanged.
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# every placed cell held
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}
set before [net_pins]
set cells_before [llength [$block getInsts]]
global_route -start_incremental
report_step "release database read, [llength $held] cells held"

# The release's logic meets an input port only behind the port buffer, which repair may have put
# behind further buffers, so copied logic takes the net at the end of that chain and never the
# port's own net.
proc port_logic_net {port} {
  set net [$port getNet]
  set buffered 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set buffer [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
      break
    }
    set net [[$buffer findITerm Y] getNet]
    set buffered 1
  }
  if {!$buffered} {
    error "eco: input port [$port getName] has no buffer in the release database"
  }
  return $net
}

# edits
proc net_of {source} {
  set block [ord::get_db_block]
  lassign $source kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend ::new_nets $net
      }
      return $net
    }
    port {
      set port [$block findBTerm $name]
      if {$port eq "NULL"} {
        error "eco: no port $name in the release database"
      }
      return [port_logic_net $port]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: $name is not in the release database"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$name.$pin"]
        $iterm connect $net
      }
      return $net
    }
  }
  error "eco: unknown source $source"
}

set new_nets {}
set new_cells {}
set new_registers {}
set removed_registers {}
set beside {}
set sinks {}
set edits [open $::env(EDITS) r]
set lines [split [read $edits] "\n"]
close $edits
foreach line $lines {
  if {$line eq {}} {
    continue
  }
  switch [lindex $line 0] {
    gate {
      lassign $line - name master_name pins
      if {[$block findInst $name] ne "NULL"} {
        error "eco: $name is already in the release database"
      }
      set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
      foreach {pin source} $pins {
        [$inst findITerm $pin] connect [net_of $source]
      }
      lappend new_cells $inst
    }
    register {
      lassign $line - name master_name clock pins
      if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
        error "eco: $name is a $master_name, which has no scan twin"
      }
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}] $name]
      foreach {pin source} $pins {
        [$inst findITerm $pin] connect [net_of $source]
      }
      lappend new_cells $inst
      lappend new_registers [list $inst $clock]
    }
    clock {
      dict set beside [lindex $line 1] [lindex $line 2]
    }
    sink {
      lappend sinks [lrange $line 1 end]
    }
    remove {
      lappend removed_registers [lindex $line 1]
    }
  }
}

# changed pins move to the copied logic; the nets that they leave are swept below
set swept_nets {}
foreach sink $sinks {
  lassign $sink kind name pin source
  set net [net_of $source]
  if {$kind eq "output"} {
    set port [$block findBTerm $name]
    set old [$port getNet]
    set driver {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    # the port buffer stays and takes the new logic
    if {$driver eq {} || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      error "eco: output port $name has no buffer in the release database"
    }
    set iterm [$driver findITerm A]
    lappend swept_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
    continue
  }
  set iterm [[$block findInst $name] findITerm $pin]
  lappend swept_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $net
}

# removed registers leave their chains: the next flop takes their scan input
set chains {}
set stitch [open $release/scan_chains.txt r]
foreach line [split [read $stitch] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "chain"} {
    dict set chains [lindex $words 1] [lrange $words 3 end]
  }
}
close $stitch
foreach name $removed_registers {
  set inst [$block findInst $name]
  set scan_input [[$inst findITerm SI] getNet]
  dict for {chain names} $chains {
    set index [lsearch -exact $names $name]
    if {$index < 0} {
      continue
    }
    if {$index == [llength $names] - 1} {
      set port [$block findBTerm "scan_out\[$chain\]"]
      lappend swept_nets [[$port getNet] getName]
      $port disconnect
      $port connect $scan_input
    } else {
      set next [[$block findInst [lindex $names [expr {$index + 1}]]] findITerm SI]
      lappend swept_nets [[$next getNet] getName]
      $next disconnect
      $next connect $scan_input
    }
    dict set chains $chain [lreplace $names $index $index]
  }
  foreach pin {D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend swept_nets [$net getName]
    }
  }
  odb::dbInst_destroy $inst
}

# sweep: cells whose outputs reach nothing go, back through their inputs
set swept 0
set removed_cells [llength $removed_registers]
while {[llength $swept_nets]} {
  set net [$block findNet [lindex $swept_nets end]]
  set swept_nets [lrange $swept_nets 0 end-1]
  if {$net eq "NULL"} {
    continue
  }
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    continue
  }
  if {$driver eq {}} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC_DFF|ICG)} [$master getName]] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set other [$iterm getNet]
      if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
        set used 1
      }
    }
  }
  if {$used} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend swept_nets [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr swept
  incr removed_cells
}
report_step "[llength $new_cells] cells added, $removed_cells removed ($swept swept), [llength $sinks] pins moved"

# first places: each new cell at the mean of what it connects to, the release's cells held
# A net of the release gives only its driver, so that a register read by many does not pull the
# new cells toward its other loads.
set new_set {}
foreach inst $new_cells {
  dict set new_set [$inst getName] 1
}
set anchors {}
set neighbours {}
foreach inst $new_cells {
  set fixed {}
  set movable {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set is_new [expr {[lsearch -exact $new_nets $net] >= 0}]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $new_set [$other_inst getName]]} {
        lappend movable [$other_inst getName]
      } elseif {$is_new || [$other isOutputSignal]} {
        lappend fixed [center $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  dict set anchors [$inst getName] $fixed
  dict set neighbours [$inst getName] $movable
}
set core [$block getCoreArea]
set places {}
foreach inst $new_cells {
  set fixed [dict get $anchors [$inst getName]]
  if {[llength $fixed]} {
    set x 0.0
    set y 0.0
    foreach point $fixed {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set places [$inst getName] [list [expr {$x / [llength $fixed]}] [expr {$y / [llength $fixed]}]]
  } else {
    dict set places [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
  }
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set name [$inst getName]
    set points [dict get $anchors $name]
    foreach other [dict get $neighbours $name] {
      lappend points [dict get $places $other]
    }
    if {![llength $points]} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement
set moved 0
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  set moved [expr {$moved + [distance [center $inst] [list $x $y]]}]
}
if {[llength $new_cells]} {
  report_step [format "new cells placed, %.1f um from their first places on average" [expr {$moved / $micron / [llength $new_cells]}]]
}

# clocks and chains of the new registers
# A new register takes the clock leaf of the nearest register on the same clock and gate, and
# joins the chain of the nearest flop on the same clock port, ahead of it.
set chain_root {}
dict for {chain names} $chains {
  dict set chain_root $chain [clock_root [[[$block findInst [lindex $names 0]] findITerm CLK] getNet]]
}
foreach entry $new_registers {
  lassign $entry inst clock
  set here [center $inst]
  set best {}
  set best_distance 1e30
  foreach name [dict get $beside $clock] {
    set other [$block findInst $name]
    if {$other eq "NULL"} {
      continue
    }
    set gap [distance $here [center $other]]
    if {$gap < $best_distance} {
      set best $other
      set best_distance $gap
    }
  }
  if {$best eq {}} {
    error "eco: no register on clock '$clock' for [$inst getName]"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  set root [clock_root [[$inst findITerm CLK] getNet]]

  set best {}
  set best_distance 1e30
  dict for {chain names} $chains {
    if {[dict get $chain_root $chain] ne $root} {
      continue
    }
    foreach name $names {
      set gap [distance $here [center [$block findInst $name]]]
      if {$gap < $best_distance} {
        set best [list $chain $name]
        set best_distance $gap
      }
    }
  }
  if {$best eq {}} {
    error "eco: no chain on $root for [$inst getName]"
  }
  lassign $best chain name
  set next [$block findInst $name]
  set scan_input [$next findITerm SI]
  set link [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $link
  $scan_input connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  set names [dict get $chains $chain]
  dict set chains $chain [linsert $names [lsearch -exact $names $name] [$inst getName]]
}
set report [open $results/scan_chains.txt w]
dict for {chain names} [lsort -integer -stride 2 $chains] {
  puts $report "chain $chain [llength $names] [join $names { }]"
}
close $report

# routing of the changed nets
set rerouted {}
proc route_changes {before label} {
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
    dict set ::rerouted $name 1
    incr changed
  }
  report_step "$label: $changed nets to route"
  global_route -end_incremental
  detailed_route -output_drc $::reports/eco_drc_$label.rpt -droute_end_iter 64 -verbose 1
  return $changed
}
route_changes $before patch
extract_and_read patch
report_slack "after the patch"
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $reports/eco_setup_patch.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/eco_hold_patch.rpt
report_step "patch routed and extracted"

# repair of every end at both corners
# Cells of the release are held in place and size. Repair inserts buffers, and new cells may be
# sized. A hold margin just under 0 pads only the ends that fail: with any margin at or above 0 the
# router's repair also pads every end that meets hold narrowly, some 1,700 on this block. Setup is
# repaired to 5 ps, because the final report, after fill, read the copied logic up to 0.6 ps slower
# than this session did.
set_dont_touch [get_cells *]
foreach inst $new_cells {
  unset_dont_touch [get_cells [$inst getName]]
}
set before [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin 5 -hold_margin -0.01
detailed_placement
check_placement
route_changes $before repair
extract_and_read repair
report_slack "after repair"
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $reports/eco_setup_repair.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/eco_hold_repair.rpt

# release the hold on the cells of the release
unset_dont_touch [get_cells *]
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# fill: the release's fillers where no new cell stands, new ones in the gaps left
set taken {}
foreach inst [$block getInsts] {
  if {![dict exists $release_cells [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
filler_placement -prefix ECO_FILLER_ {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement
report_step "[llength $fillers] fillers of the release, $restored put back"

# figures against the release
set added 0
set removed 0
set resized 0
set moved 0
set final_cells [cell_places]
set removed_names [open $reports/eco_cells_removed.txt w]
set added_names [open $reports/eco_cells_added.txt w]
dict for {name place} $release_cells {
  if {![dict exists $final_cells $name]} {
    puts $removed_names "$name [lindex $place 0]"
    incr removed
    continue
  }
  set now [dict get $final_cells $name]
  if {[lindex $now 0] ne [lindex $place 0]} {
    incr resized
  }
  if {[lrange $now 1 2] ne [lrange $place 1 2]} {
    incr moved
  }
}
dict for {name place} $final_cells {
  if {![dict exists $release_cells $name]} {
    puts $added_names "$name [lindex $place 0]"
    incr added
  }
}
close $removed_names
close $added_names
set figures [open $reports/eco_figures.rpt w]
foreach {label value} [list cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved \
    nets_rerouted [dict size $rerouted] fillers_put_back $restored seconds [expr {[clock seconds] - $began}]] {
  puts $figures [format "%-18s %8d" $label $value]
  utl::report "eco figure $label $value"
}
close $figures

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
write_def $results/6_1_fill.def
