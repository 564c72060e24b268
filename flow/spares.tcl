set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set prefix spare_

# mix: kind, master, count in an open-row island, count in a channel island
set mix {}
set table [open $::env(SPARE_MIX) r]
foreach line [split [read $table] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign [split $line "\t"] kind master open_count channel_count
  if {[$db findMaster $master] eq "NULL"} {
    error "spares: no master $master"
  }
  lappend mix [list $kind $master $open_count $channel_count]
}
close $table

# core and memories, in microns
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / $micron}] [expr {[$core yMin] / $micron}] \
                   [expr {[$core xMax] / $micron}] [expr {[$core yMax] / $micron}]]
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
    }
  }
  set box [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
                [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
  set middle [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
  set west [expr {[tcl::mathfunc::min {*}$pin_x] < $middle}]
  lappend memories [list $box $west]
}

# channels: the gap that a memory's pin edge faces, up to the next memory or the core's edge
# A gap wider than the limit is open floor, not a channel.
set channel_limit 20.0
set channels {}
foreach memory $memories {
  lassign $memory box west
  lassign $box x0 y0 x1 y1
  if {$west} {
    set far [lindex $core_box 0]
    foreach other $memories {
      lassign [lindex $other 0] ox0 oy0 ox1 oy1
      if {$ox1 <= $x0 && $oy0 < $y1 && $oy1 > $y0} {
        set far [expr {max($far, $ox1)}]
      }
    }
    set gap [list $far $y0 $x0 $y1]
  } else {
    set far [lindex $core_box 2]
    foreach other $memories {
      lassign [lindex $other 0] ox0 oy0 ox1 oy1
      if {$ox0 >= $x1 && $oy0 < $y1 && $oy1 > $y0} {
        set far [expr {min($far, $ox0)}]
      }
    }
    set gap [list $x1 $y0 $far $y1]
  }
  if {[lindex $gap 2] - [lindex $gap 0] > $channel_limit} {
    continue
  }
  set key [format "%.3f %.3f" [lindex $gap 0] [lindex $gap 2]]
  if {[dict exists $channels $key]} {
    lassign [dict get $channels $key] cx0 cy0 cx1 cy1
    set gap [list $cx0 [expr {min($cy0, [lindex $gap 1])}] $cx1 [expr {max($cy1, [lindex $gap 3])}]]
  }
  dict set channels $key $gap
}
set channels [lsort -real -index 1 [lsort -real -index 0 [dict values $channels]]]

# island places
# Open-row islands sit on a grid of at most the given pitch that spans the core. A grid point on a
# memory's halo (the floorplan's placement blockages) or in a channel moves to the nearest free
# place outside it, or is dropped when that is over half a pitch away or next to another island.
set pitch $::env(SPARE_PITCH)
set clearance 2.0
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [expr {[$box xMin] / $micron - $clearance}] [expr {[$box yMin] / $micron - $clearance}] \
                        [expr {[$box xMax] / $micron + $clearance}] [expr {[$box yMax] / $micron + $clearance}]]
}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  lappend blocked [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
                        [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
}
lassign $core_box core_x0 core_y0 core_x1 core_y1
set inner [list [expr {$core_x0 + $clearance}] [expr {$core_y0 + $clearance}] \
                [expr {$core_x1 - $clearance}] [expr {$core_y1 - $clearance}]]

proc is_free {x y inner blocked} {
  lassign $inner x0 y0 x1 y1
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    return 0
  }
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      return 0
    }
  }
  return 1
}

set islands {}
set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
    set place {}
    if {[is_free $x $y $inner $blocked]} {
      set place [list $x $y]
    } else {
      set best 1e30
      foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {!($x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1)} {
          continue
        }
        foreach candidate [list [list [expr {$bx0 - 0.01}] $y] [list [expr {$bx1 + 0.01}] $y] \
                                [list $x [expr {$by0 - 0.01}]] [list $x [expr {$by1 + 0.01}]]] {
          lassign $candidate cx cy
          set shift [expr {abs($cx - $x) + abs($cy - $y)}]
          if {$shift < $best && [is_free $cx $cy $inner $blocked]} {
            set best $shift
            set place $candidate
          }
        }
      }
      if {$best > $pitch / 2.0} {
        set place {}
      }
    }
    if {$place eq {}} {
      continue
    }
    set crowded 0
    foreach island $islands {
      lassign [lindex $island 2] ix iy
      if {abs($ix - [lindex $place 0]) + abs($iy - [lindex $place 1]) < $pitch / 2.0} {
        set crowded 1
      }
    }
    if {!$crowded} {
      lappend islands [list [format "r%02d" [llength $islands]] open $place]
    }
  }
}
set open_islands [llength $islands]
set index 0
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  lappend islands [list c$index channel [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]]
  incr index
}

# clock, scan enable and chains
# A spare flop hangs on the core clock's root net before the tree is built, so the tree builder
# makes it a sink of the nearest free leaf. It joins a core chain ahead of a flop and never ends
# a chain.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach pin {CLK A} {
        set candidate [[$iterm getInst] findITerm $pin]
        if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
          set input [$candidate getNet]
          break
        }
      }
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net $input
  }
  return {}
}

set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set chains {}
set stitch [open $::env(RESULTS_DIR)/scan_chains.txt r]
foreach line [split [read $stitch] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "chain"} {
    dict set chains [lindex $words 1] [lrange $words 3 end]
  }
}
close $stitch
set core_chains {}
set flop_places {}
dict for {chain names} $chains {
  if {[clock_root [[[$block findInst [lindex $names 0]] findITerm CLK] getNet]] ne "clk_core"} {
    continue
  }
  dict set core_chains $chain $names
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    dict set flop_places $name [list [expr {$x / $micron}] [expr {$y / $micron}]]
  }
}

# islands
# Cells go in three rows around the island's place, as a first place for legalization. Inverters,
# buffers and hold cells take their inputs from the tie-high cell, the rest from the tie-low cell.
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $micron}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $micron}]
set spare_count 0
set spare_area 0.0
set spare_flops {}
foreach island $islands {
  lassign $island name kind place
  lassign $place x y
  set cells {}
  foreach entry $mix {
    lassign $entry cell_kind master open_count channel_count
    set count [expr {$kind eq "open" ? $open_count : $channel_count}]
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list ${prefix}${name}_${cell_kind}_$copy $cell_kind [$db findMaster $master]]
    }
  }

  set high [odb::dbNet_create $block ${prefix}${name}_high]
  set low [odb::dbNet_create $block ${prefix}${name}_low]
  set widths [lrepeat 3 0.0]
  set lane 0
  foreach cell $cells {
    lassign $cell cell_name cell_kind master
    set inst [odb::dbInst_create $block $master $cell_name]
    set width [expr {[$master getWidth] / $micron}]
    set lane_x [expr {$x - 1.5 + [lindex $widths $lane]}]
    set lane_y [expr {$y + ($lane - 1) * $row_height}]
    $inst setLocation [expr {round(round($lane_x / $site) * $site * $micron)}] \
                      [expr {round(round($lane_y / $row_height) * $row_height * $micron)}]
    $inst setPlacementStatus PLACED
    lset widths $lane [expr {[lindex $widths $lane] + $width}]
    set lane [expr {($lane + 1) % 3}]
    incr spare_count
    set spare_area [expr {$spare_area + $width * [$master getHeight] / $micron}]

    switch $cell_kind {
      tiehi {
        [$inst findITerm H] connect $high
      }
      tielo {
        [$inst findITerm L] connect $low
      }
      flop {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect $scan_enable
        lappend spare_flops [list $inst $x $y]
      }
      default {
        set tie [expr {$cell_kind in {inv buf hold} ? $high : $low}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie
          }
        }
      }
    }
    if {$cell_kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
}
global_connect

# chains for the spare flops
# The core chains are stripes of the core from west to east, and stay within one flop of each
# other. Each chain takes spares up to an equal share of the new total, in order from west to
# east, and a spare goes ahead of the nearest flop of its chain.
set total [llength $spare_flops]
set stripes {}
dict for {chain names} $core_chains {
  incr total [llength $names]
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [lindex [dict get $flop_places $name] 0]}]
  }
  lappend stripes [list $chain [expr {$sum / [llength $names]}] [llength $names]]
}
set share [expr {$total / [dict size $core_chains]}]
set longer [expr {$total % [dict size $core_chains]}]
set room {}
foreach stripe [lsort -integer -decreasing -index 2 $stripes] {
  dict set room [lindex $stripe 0] [expr {$share + ($longer > 0) - [lindex $stripe 2]}]
  incr longer -1
}
set queue [lsort -real -index 1 $spare_flops]
set placed {}
foreach stripe [lsort -real -index 1 $stripes] {
  set chain [lindex $stripe 0]
  for {set count 0} {$count < [dict get $room $chain] && [llength $queue]} {incr count} {
    lassign [lindex $queue 0] inst x y
    set queue [lrange $queue 1 end]
    set next_name {}
    set best_distance 1e30
    foreach name [dict get $core_chains $chain] {
      lassign [dict get $flop_places $name] fx fy
      set gap [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$gap < $best_distance} {
        set next_name $name
        set best_distance $gap
      }
    }
    set spare_name [$inst getName]
    dict set placed $spare_name 1
    set scan_input [[$block findInst $next_name] findITerm SI]
    set link [$scan_input getNet]
    $scan_input disconnect
    [$inst findITerm SI] connect $link
    set output [odb::dbNet_create $block ${spare_name}_scan]
    [$inst findITerm QN] connect $output
    $scan_input connect $output
    set names [dict get $chains $chain]
    dict set chains $chain [linsert $names [lsearch -exact $names $next_name] $spare_name]
  }
}
if {[dict size $placed] != [llength $spare_flops]} {
  error "spares: [expr {[llength $spare_flops] - [dict size $placed]}] spare flops found no chain"
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain names} [lsort -integer -stride 2 $chains] {
  puts $report "chain $chain [llength $names] [join $names { }]"
}
close $report

set listing [open $::env(RESULTS_DIR)/spare_islands.txt w]
foreach island $islands {
  lassign $island name kind place
  puts $listing [format "%s %s %.3f %.3f" $name $kind {*}$place]
}
close $listing
utl::report [format "spares: %d islands in open rows and %d in channels, %d cells, %.1f um2, %d flops on chains" \
  $open_islands [llength $channels] $spare_count $spare_area [dict size $placed]]
