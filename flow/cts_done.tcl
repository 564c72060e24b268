source [file join [file dirname [info script]] memory_clock.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc add_buffer {name master location input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# memory branch
# The memories' clock gates hang on a branch of their own, taken from the root net of clk_core: one
# trunk buffer for each group of up to four memories in a row, and each memory's own gate as the
# leaf at its clock pin. The root net runs from the north pin to the tree's root buffer near the die
# centre. Each trunk stands three quarters of the way from the nearer of those two ends to the
# middle of its group, because the gates' clock pins (6.5 fF each) slow a long star from the trunk
# far more than the leaf buffers that they replace did.
set root_net [[$block findBTerm clk_core] getNet]
set tree_root {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    set tree_root [$iterm getInst]
  }
}
if {$tree_root eq {}} {
  error "cts_done: clk_core drives no tree"
}
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_ends [list [list [$port_box xCenter] [$port_box yCenter]] [$tree_root getLocation]]

# Each gate stands level with its clock pin, 3 um out, where the rows start beyond the halo.
set clearance [expr {round(3.0 * $micron)}]
set branch {}
set branch_nets {}

# register tree root delay
# The south row's branch runs about 190 um from the north pin, and its wire is as slow at the fast
# corner as at the slow one. Buffers ahead of the register tree's root delay every flop, but not the
# memory branch, so that the south memories still lead their drivers by 60 ps at FF. Four served
# at 943 ps; the tree built for 833 ps is about 10 ps faster at FF, and with four the south
# memories led by 54.9 to 60.5 ps (layout run 14), so the base outline has five. The count is the
# outline's (ROOT_DELAY_BUFFERS, flow/outline_NAME.mk).
set feed $root_net
for {set index 1} {$index <= $::env(ROOT_DELAY_BUFFERS)} {incr index} {
  set net [add_clock_net clock_root_$index]
  lappend branch [add_buffer clock_root_delay_$index BUFx12f_ASAP7_75t_L [$tree_root getLocation] $feed $net]
  lappend branch_nets $net
  set feed $net
}
[$tree_root findITerm A] connect $feed

# memories by row, in groups of up to four from west to east
set rows {}
foreach name $::memories {
  set memory [$block findInst $name]
  set pin [[$memory findITerm clk] getBBox]
  set row [expr {[$pin yMin] > [$die yCenter] ? "north" : "south"}]
  dict lappend rows $row [list $memory [$pin xCenter] [$pin yCenter]]
}
set groups {}
dict for {row memories} $rows {
  set memories [lsort -real -index 1 $memories]
  set count [expr {int(ceil([llength $memories] / 4.0))}]
  set size [expr {int(ceil([llength $memories] / double($count)))}]
  for {set index 0} {$index < $count} {incr index} {
    dict set groups ${row}_$index [lrange $memories [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
  }
}

dict for {group memories} $groups {
  set middle_x [expr {[tcl::mathop::+ {*}[lmap entry $memories {lindex $entry 1}]] / [llength $memories]}]
  set middle_y [expr {[tcl::mathop::+ {*}[lmap entry $memories {lindex $entry 2}]] / [llength $memories]}]
  set nearest [lindex [lsort -real -index 0 [lmap end $root_ends {
    list [expr {abs([lindex $end 0] - $middle_x) + abs([lindex $end 1] - $middle_y)}] {*}$end
  }]] 0]
  set trunk_x [expr {round([lindex $nearest 1] + 0.75 * ($middle_x - [lindex $nearest 1]))}]
  set trunk_y [expr {round([lindex $nearest 2] + 0.75 * ($middle_y - [lindex $nearest 2]))}]
  set group_net [add_clock_net memory_clock_$group]
  lappend branch [add_buffer memory_clock_trunk_$group BUFx24_ASAP7_75t_L [list $trunk_x $trunk_y] \
                    $root_net $group_net]
  lappend branch_nets $group_net
  foreach entry $memories {
    lassign $entry memory x y
    set box [$memory getBBox]
    set x [expr {$x < [$box xCenter] ? $x - $clearance : $x + $clearance}]
    set gate [$block findInst [dict get $::memory_gates [$memory getName]]]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $group_net
    lappend branch $gate
    lappend branch_nets [[$memory findITerm clk] getNet]
  }
}

# delay at each memory
# Buffers are added ahead of a memory's gate while its advance at the fast corner stays 5 ps above
# the 60 ps that the stage must leave: the memories' hold of 50 ps and 10 ps for routing. The margin
# covers the repair and legalization after the branch, which moved one memory's clock 0.6 ps.
# The last buffer that overshoots is taken out.
set least_advance 60.0
set margin 5.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach name $::memories {
  set memory [$block findInst $name]
  set drivers [memory_drivers $memory]
  if {![llength $drivers]} {
    error "cts_done: no flop drives $name"
  }
  set arrivals [driver_arrivals $drivers fast]
  set leaf [$block findInst [dict get $::memory_gates $name]]
  set leaf_input [$leaf findITerm CLK]
  set advance [dict get [memory_advance $memory $arrivals fast] advance]
  for {set count 1} {$count <= 16} {incr count} {
    set input [$leaf_input getNet]
    set output [add_clock_net $name.clock_$count]
    set delay [add_buffer $name.clock_delay_$count BUFx2_ASAP7_75t_L [$leaf getLocation] $input $output]
    $leaf_input connect $output
    estimate_parasitics -placement
    set trial [dict get [memory_advance $memory $arrivals fast] advance]
    if {$trial < $least_advance + $margin} {
      $leaf_input connect $input
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    set advance $trial
    lappend branch $delay
    lappend branch_nets $output
  }
  utl::report [format "cts_done: %s advanced %.1f ps at the fast corner over %d drivers, %d delay buffers" \
                 $name $advance [llength $drivers] [expr {$count - 1}]]
}
set_dont_touch [get_cells [lmap inst $branch {$inst getName}]]
set_dont_touch [get_nets [lmap net $branch_nets {$net getName}]]

# constraints after the tree
# The port budgets count from the mean arrival at the registers, which the SDC reads only once the
# tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan chains by clock leaf
# The chains were stitched by location before the tree existed, so that almost half of their links
# joined flops on different leaf nets and took a hold buffer four times in ten. Stitched again by
# leaf, with each chain's length kept, most links join two flops of one leaf. The removed scan
# repeaters leave long port links unbuffered, so the design is repaired again.
source [file join [file dirname [info script]] scan_leaf_order.tcl]
set lengths {}
set stitch [open $::env(RESULTS_DIR)/scan_chains.txt r]
foreach line [split [read $stitch] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "chain"} {
    dict set lengths [lindex $words 1] [lindex $words 2]
  }
}
close $stitch
set chains_of_clock {}
foreach {clock numbers} {clk_core {0 1 2 3 4 5 6 7 8 9} clk_sample {10} clk_reg {11}} {
  dict set chains_of_clock $clock [list $numbers [lmap number $numbers {dict get $lengths $number}]]
}
leaf_stitch $block [leaf_order_chains $block $chains_of_clock fast]
estimate_parasitics -placement
repair_design

# repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
write_timing_summary $::env(REPORTS_DIR)/timing_4_cts.rpt
set short [write_memory_clock_report $::env(REPORTS_DIR)/memory_clock.rpt {slow fast} $least_advance]
write_def $::env(RESULTS_DIR)/4_cts.def
if {[llength $short]} {
  error "cts_done: memory clock advance under $least_advance ps at the fast corner: [join $short {, }]"
}
