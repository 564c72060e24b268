# usage: [DEF=placed.def] [UNITS=cell report] openroad checks/floorplan.tcl, from the project root
# make check-floorplan sets the outline's figures in the environment (OUTLINE_DIE, FROZEN_AREA,
# OUTLINE_UTILIZATION or OUTLINE_AREA_GOAL).
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/flow/orfs/results/asap7/demod/base/3_3_place_gp.def"}]
set units_file [expr {[info exists ::env(UNITS)] ? $::env(UNITS) : "build/flow/synth/units.txt"}]
set kit build/kit/asap7

# the outline's figures
foreach name {FROZEN_AREA OUTLINE_DIE OUTLINE_UTILIZATION OUTLINE_AREA_GOAL} {
  if {![info exists ::env($name)]} {
    error "floorplan check: $name is not set, make check-floorplan sets it from the outline"
  }
}
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "unnamed"}]
if {![string is double -strict $::env(FROZEN_AREA)]} {
  error "floorplan check: FROZEN_AREA '$::env(FROZEN_AREA)' is not the area of the synthesis at RTL freeze"
}
lassign $::env(OUTLINE_DIE) outline_width outline_height
if {[llength $::env(OUTLINE_DIE)] != 2 || ![string is double -strict $outline_width] || ![string is double -strict $outline_height]} {
  error "floorplan check: OUTLINE_DIE '$::env(OUTLINE_DIE)' is not a width and a height in um"
}
set utilization_goal $::env(OUTLINE_UTILIZATION)
set area_goal $::env(OUTLINE_AREA_GOAL)
if {($utilization_goal eq "") == ($area_goal eq "")} {
  error "floorplan check: the $outline outline must give OUTLINE_UTILIZATION or OUTLINE_AREA_GOAL, and not both"
}
if {![string is double -strict "$utilization_goal$area_goal"]} {
  error "floorplan check: the $outline outline's goal '$utilization_goal$area_goal' is not a number"
}

set failures {}
set passes {}

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    lappend ::passes $message
  } else {
    lappend ::failures $message
  }
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_256x32 fakeram7_128x64 fakeram7_256x256 fakeram_256x128} {
  read_lef $kit/lef/$memory.lef
}
read_def $def_file
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / $::micron}]
}

# outline
# The die is the outline's own (OUTLINE_DIE), 4:3 with the long side east-west. The base outline
# was sized at RTL freeze for its starting utilization of the area synthesized then (FROZEN_AREA,
# flow/die.tcl). The compact outline is the tallest core of whole eight-row groups whose die keeps
# within its area goal. A later netlist's own figure is printed and not judged, as the utilization
# check does.
set ratio [expr {double([$die dx]) / [$die dy]}]
check {abs($ratio - 4.0 / 3.0) <= 0.005} [format "die %.3f x %.3f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]
check {[$die dx] == round($outline_width * $micron) && [$die dy] == round($outline_height * $micron)} \
  [format "die %.3f x %.3f um, %s outline %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $outline $outline_width $outline_height]
if {![regexp -line {^total\s+\d+\s+\d+\s+\d+\s+([0-9.]+)\s*$} [read_text $units_file] -> synthesized]} {
  error "floorplan check: no total area in $units_file"
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set starting [expr {$::env(FROZEN_AREA) / $core_area}]
if {$utilization_goal ne ""} {
  check {abs($starting - $utilization_goal) <= 0.01} [format "starting utilization at RTL freeze %.1f%% of the core, goal %.0f%% within 1%%" \
    [expr {100 * $starting}] [expr {100 * $utilization_goal}]]
} else {
  set site [[lindex [$block getRows] 0] getSite]
  set group [expr {8 * [$site getHeight]}]
  set groups [expr {[$core dy] / $group}]
  check {[$core dy] % $group == 0} [format "core %.3f um high, %d eight-row groups of %.3f um" [um [$core dy]] $groups [um $group]]
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  check {$die_area <= $area_goal} [format "die area %.1f um2, goal at most %s um2" $die_area $area_goal]

  # one group more, with the 4:3 width rounded up to whole sites, in database units
  set margin_x [expr {[$core xMin] - [$die xMin]}]
  set margin_y [expr {[$core yMin] - [$die yMin]}]
  set next_height [expr {($groups + 1) * $group + 2 * $margin_y}]
  set site_width [$site getWidth]
  set sites [expr {(4 * $next_height - 6 * $margin_x + 3 * $site_width - 1) / (3 * $site_width)}]
  set next_width [expr {$sites * $site_width + 2 * $margin_x}]
  set next_area [expr {[um $next_width] * [um $next_height]}]
  check {$next_area > $area_goal} [format "group count rounded down: %d groups give a die of %.3f x %.3f um, %.1f um2, goal at most %s um2" \
    [expr {$groups + 1}] [um $next_width] [um $next_height] $next_area $area_goal]
  puts [format "note  starting utilization at RTL freeze %.1f%% of the core, set by the area goal" [expr {100 * $starting}]]
}
puts [format "note  starting utilization of this netlist %.1f%% of the core, not judged" [expr {100 * $synthesized / $core_area}]]

set placed_area 0.0
set memory_insts {}
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # fill of a routed layout is not placement
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend memory_insts $inst
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set placed [expr {$placed_area / $core_area}]
check {$placed <= 0.70} [format "placed utilization %.1f%% with taps and repair, at most 70%%" [expr {100 * $placed}]]
check {$slvt <= 0.25 * $cells} [format "SLVT %.1f%% of %d cells, at most 25%%" [expr {100.0 * $slvt / $cells}] $cells]

# memories
# R0 puts a memory's pins on its west edge, MY on its east edge. That edge faces a channel of at
# least 10 um inside the core with no other memory in it, and the memory is flush with the core edge.
set channel 10.0
set config [read_text flow/config.mk]
regexp -line {^export MACRO_ROWS_HALO_X = (\S+)} $config -> halo_x
regexp -line {^export MACRO_ROWS_HALO_Y = (\S+)} $config -> halo_y
check {[llength $memory_insts] == 12} "[llength $memory_insts] memories"
foreach inst $memory_insts {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  check {$orient in {R0 MY}} "$name in $orient"
  set flush [expr {[$box yMax] == [$core yMax] || [$box yMin] == [$core yMin]}]
  check {$flush} "$name flush with the north or south core edge"
  if {$orient eq "R0"} {
    set face [list [expr {[$box xMin] - round($channel * $micron)}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set face [list [$box xMax] [$box yMin] [expr {[$box xMax] + round($channel * $micron)}] [$box yMax]]
  }
  lassign $face fx0 fy0 fx1 fy1
  set clear [expr {$fx0 >= [$core xMin] && $fx1 <= [$core xMax]}]
  foreach other $memory_insts {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $fx1 && $fx0 < [$other_box xMax] && [$other_box yMin] < $fy1 && $fy0 < [$other_box yMax]} {
      set clear 0
    }
  }
  check {$clear} "$name pins face a channel of $channel um"
}

# keep-outs
# Each memory's halo has a placement blockage over it and no row in it. Once the cells are
# legalized, none may lie in a halo either.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
set halos {}
foreach memory $memory_insts {
  set box [$memory getBBox]
  lappend halos [list [expr {max([$box xMin] - round($halo_x * $micron), [$core xMin])}] \
                      [expr {max([$box yMin] - round($halo_y * $micron), [$core yMin])}] \
                      [expr {min([$box xMax] + round($halo_x * $micron), [$core xMax])}] \
                      [expr {min([$box yMax] + round($halo_y * $micron), [$core yMax])}]]
}
set uncovered 0
foreach halo $halos {
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lassign $halo x0 y0 x1 y1
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    incr uncovered
  }
}
check {$uncovered == 0} "$uncovered memory halos without a placement blockage"
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach halo $halos {
    if {[overlaps $row_box $halo]} {
      incr rows_inside
    }
  }
}
check {$rows_inside == 0} "$rows_inside rows inside the memories' halos"

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMin] - [$core yMin]) % $row_height != 0} {
    set legal 0
  }
  foreach halo $halos {
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $halo]} {
      incr intruders
    }
  }
}
if {$legal} {
  check {$intruders == 0} "$intruders legalized cells inside the memories' halos"
}

# pin sides
set sides {
  left   {in_data* in_valid in_sym_start err_timing* err_phase* clk_sample rst_sample_n}
  right  {out_i* out_q* out_weight* out_carrier* out_valid out_ready}
  bottom {reg_* clk_reg rst_reg_n}
  top    {clk_core rst_core_n scan_en scan_mode scan_in* scan_out*}
}
set fft_top [$core yMin]
set north_bottom [$core yMax]
foreach inst $memory_insts {
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set fft_top [expr {max($fft_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side {}
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set box [$bterm getBBox]
  set on [dict create left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}] \
              bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}]]
  if {$side eq {} || ![dict get $on $side]} {
    lappend misplaced "$name ($side)"
  } elseif {$side eq "left" && [$box yMin] < $fft_top} {
    lappend misplaced "$name (below the FFT memories)"
  } elseif {$side eq "right" && [$box yMax] > $north_bottom} {
    lappend misplaced "$name (beside the symbol buffer)"
  }
}
check {[llength $misplaced] == 0} "pins off their edge: [llength $misplaced] [lrange $misplaced 0 4]"

# routing layers
regexp -line {^export MIN_ROUTING_LAYER = (\S+)} $config -> lowest
regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $config -> highest
check {$lowest eq "M2" && $highest eq "M7"} "flow routes on $lowest to $highest"
set top_routing {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set top_routing [$layer getName]
  }
}
check {$top_routing eq "M7"} "technology ends at $top_routing"
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        incr high_pins
      }
    }
  }
}
check {$high_pins == 0} "$high_pins pin shapes above M7"
set supply_pins 0
set stray_supply_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr supply_pins
      set at_edge [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax] || [$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
      if {[[$box getTechLayer] getName] ne "M7" || !$at_edge} {
        incr stray_supply_pins
      }
    }
  }
}
check {$supply_pins > 0 && $stray_supply_pins == 0} "$supply_pins supply pins on M7 at the die edge, $stray_supply_pins elsewhere"

# scan chains
# Chains 0 to 9 shift on clk_core, 10 on clk_sample and 11 on clk_reg. Each is traced from its
# scan_in through SI and QN to its scan_out; every scan flop lies on exactly one chain.
proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return {}
}

set expected_clock {}
foreach chain {0 1 2 3 4 5 6 7 8 9} {
  dict set expected_clock $chain clk_core
}
dict set expected_clock 10 clk_sample
dict set expected_clock 11 clk_reg
# Finds what a net leads to through buffers and inverters: the SI pins of scan flops and the scan_out ports.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next_nets [$output getNet]
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

set on_chain {}
set lengths {}
dict for {chain clock} $expected_clock {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set wrong_clock 0
  set ended 0
  while {$length < 100000} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    if {[lsearch -exact $loads [list port "scan_out\[$chain\]"]] >= 0} {
      set ended 1
      break
    }
    if {[llength $flops] != 1} {
      break
    }
    set inst [lindex $flops 0 1]
    incr length
    dict incr on_chain [$inst getName]
    if {[clock_source [[$inst findITerm CLK] getNet]] ne $clock} {
      incr wrong_clock
    }
    set net [[$inst findITerm QN] getNet]
  }
  check {$ended && $length > 0} "chain $chain runs from scan_in to scan_out through $length flops"
  check {$wrong_clock == 0} "chain $chain: $wrong_clock flops off $clock"
  dict set lengths $chain $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set twice 0
dict for {name count} $on_chain {
  if {$count > 1} {
    incr twice
  }
}
check {[dict size $on_chain] == $scan_flops && $twice == 0} "[dict size $on_chain] of $scan_flops scan flops on the chains, $twice on two"
# An ECO adds its flops to the nearest chain and may unbalance the chains by their count.
set chain_spread [expr {[info exists ::env(CHAIN_SPREAD)] ? $::env(CHAIN_SPREAD) : 1}]
set core_lengths [lmap chain {0 1 2 3 4 5 6 7 8 9} {dict get $lengths $chain}]
check {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= $chain_spread} \
  "core chains of $core_lengths flops, within $chain_spread"
if {[info exists ::env(CHAIN_LENGTHS)] && [llength $::env(CHAIN_LENGTHS)]} {
  set all_lengths [lmap chain [lsort -integer [dict keys $lengths]] {dict get $lengths $chain}]
  check {$all_lengths eq $::env(CHAIN_LENGTHS)} "chains of $all_lengths flops, against $::env(CHAIN_LENGTHS)"
}

foreach message $passes {
  puts "pass  $message"
}
foreach message $failures {
  puts "FAIL  $message"
}
if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failed"
  exit 1
}
puts "floorplan check: all [llength $passes] passed"
