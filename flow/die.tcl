#!/usr/bin/env tclsh
# usage: tclsh flow/die.tcl CELL_REPORT OUTPUT.mk OUTLINE AREA_GOAL UTILIZATION
# OUTLINE names the outline; AREA_GOAL (um2) or UTILIZATION sizes it, the other being '-'.
#   base:    the frozen area at UTILIZATION, the row count rounded to the nearest eight-row group
#   compact: the tallest core of whole eight-row groups whose die is at most AREA_GOAL, the group
#            count rounded down

if {[llength $argv] != 5} {
  puts stderr "die: usage: tclsh flow/die.tcl CELL_REPORT OUTPUT.mk OUTLINE AREA_GOAL UTILIZATION"
  exit 1
}
lassign $argv report output outline area_goal utilization
if {($area_goal eq "-") == ($utilization eq "-")} {
  puts stderr "die: outline $outline must give an area goal or a utilization, and not both"
  exit 1
}
set aspect [expr {3.0 / 4.0}]
set site_width 0.054
set row_height 0.27

# The memories' M4 pins fall on the M4 tracks only where a memory's edge lies on a multiple of
# 0.048 um. The core therefore starts eight rows (2.16 um) in and is a multiple of eight rows
# high, so that memories can be flush with its edges.
set margin [expr {8 * $row_height}]

set channel [open $report r]
set text [read $channel]
close $channel
if {![regexp -line {^total\s+\d+\s+\d+\s+\d+\s+([0-9.]+)\s*$} $text -> area]} {
  puts stderr "die: no total area in $report"
  exit 1
}

# The outline was fixed at RTL freeze by the first synthesis at WORD_BITS 14 (25,422.8 um2), and
# every later release keeps it, so that the block drops in for the one before.
set frozen_area 25422.8

# a die of whole eight-row groups: rows, then the 4:3 width on the site grid
proc die_of_groups {groups} {
  global row_height site_width margin aspect
  set core_height [expr {8 * $groups * $row_height}]
  set die_height [expr {$core_height + 2.0 * $margin}]
  set sites [expr {int(ceil(($die_height / $aspect - 2.0 * $margin) / $site_width))}]
  set core_width [expr {$sites * $site_width}]
  return [list $core_width $core_height [expr {$core_width + 2.0 * $margin}] $die_height]
}

if {$area_goal eq "-"} {
  # core = die less the margin on each side, solved for the die height
  set core_area [expr {$frozen_area / $utilization}]
  set a [expr {4.0 / 3.0}]
  set b [expr {-2.0 * $margin * (1.0 + 4.0 / 3.0)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set groups [expr {int(round(($die_height - 2.0 * $margin) / $row_height / 8.0))}]
} else {
  # the largest group count whose die stays within the goal
  set groups 1
  while {[lindex [die_of_groups [expr {$groups + 1}]] 2] * [lindex [die_of_groups [expr {$groups + 1}]] 3] <= $area_goal} {
    incr groups
  }
  lassign [die_of_groups $groups] width height die_w die_h
  if {$die_w * $die_h > $area_goal} {
    puts stderr "die: no die of whole eight-row groups within $area_goal um2"
    exit 1
  }
  set utilization [expr {$frozen_area / ($width * $height)}]
}
lassign [die_of_groups $groups] core_width core_height die_width die_height

set channel [open $output w]
puts $channel [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $channel [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
                   [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $channel
puts [format "die, %s outline: %.1f um2 at %.1f%% gives a core of %.3f x %.3f um (%d rows) in a die of %.3f x %.3f um (%.0f um2)" \
          $outline $frozen_area [expr {100 * $utilization}] $core_width $core_height [expr {8 * $groups}] \
          $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "die: this synthesis, %.1f um2, fills %.1f%% of that core" \
          $area [expr {100.0 * $area / ($core_width * $core_height)}]]
