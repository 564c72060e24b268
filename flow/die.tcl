#!/usr/bin/env tclsh
# usage: tclsh flow/die.tcl CELL_REPORT OUTPUT.mk

lassign $argv report output
set utilization 0.56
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

# core = die less the margin on each side, solved for the die height
set core_area [expr {$frozen_area / $utilization}]
set a [expr {4.0 / 3.0}]
set b [expr {-2.0 * $margin * (1.0 + 4.0 / 3.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# whole rows and sites
set rows [expr {8 * int(round(($die_height - 2.0 * $margin) / $row_height / 8.0))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {$die_height / $aspect}]
set sites [expr {int(ceil(($die_width - 2.0 * $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]

set channel [open $output w]
puts $channel [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $channel [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
                   [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $channel
puts [format "die: %.1f um2 at %.0f%% gives a core of %.3f x %.3f um in a die of %.3f x %.3f um" \
          $frozen_area [expr {100 * $utilization}] $core_width $core_height $die_width $die_height]
puts [format "die: this synthesis, %.1f um2, fills %.1f%% of that core" \
          $area [expr {100.0 * $area / ($core_width * $core_height)}]]
