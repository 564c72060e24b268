set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]
set core_top [expr {[$core yMax] / $micron}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $micron}]

proc width_of {inst} {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc height_of {inst} {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc find_memory {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] memories match $pattern"
  }
  return [lindex $found 0]
}

# The memories' pins are all on their west edge in R0, so MY turns them east.
# Each pin edge faces a channel, and two memories whose pin edges face each other share one.

# north row
# The 84 um memories stand in data-flow order along the north edge and end at the east edge.
# History and grid A share a channel, the rest face their own channel to the east.
# The last channel, at the core's east edge, is as wide as a shared one: the east pins below it
# take routes through its mouth as well, and at 12 um global routing overflowed there.
# The widths are the outline's (flow/outline_NAME.mk).
set north_channel $::env(NORTH_CHANNEL)
set shared_channel $::env(SHARED_CHANNEL)
set edge_channel $::env(EDGE_CHANNEL)
set north_row {
  *u_pilot.u_history.* MY
  *u_interp.u_grid_a.* R0
  *u_interp.u_grid_b.* MY
  *u_symbuf.u_bank_a.* MY
  *u_symbuf.u_bank_b.* MY
}
set layout {}
set x 0.0
set previous_faces_east 0
foreach {pattern orientation} $north_row {
  set inst [find_memory $pattern]
  if {$orientation eq "R0" && !$previous_faces_east} {
    set x [expr {$x + $north_channel}]
  }
  lappend layout $inst $orientation $x
  set x [expr {$x + [width_of $inst]}]
  set previous_faces_east [expr {$orientation eq "MY"}]
  if {$previous_faces_east} {
    set next [expr {[lsearch -exact $north_row $pattern] + 3}]
    if {$next >= [llength $north_row]} {
      set x [expr {$x + $edge_channel}]
    } elseif {[lindex $north_row $next] eq "R0"} {
      set x [expr {$x + $shared_channel}]
    } else {
      set x [expr {$x + $north_channel}]
    }
  }
}
set north_start [expr {$core_right - $x}]
if {$north_start < $core_left} {
  error "floorplan: the north row needs $x um, the core is [expr {$core_right - $core_left}] um wide"
}
foreach {inst orientation offset} $layout {
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [expr {$north_start + $offset}] [expr {$core_top - [height_of $inst]}]]
}

# FFT row
# Each delay line's bank A and bank B memory form a pair along the south edge from the west corner:
# A in MY and B in R0 face one channel. The stage 3 memory follows in MY and faces the FFT logic.
set fft_channel $::env(FFT_CHANNEL)
set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set name [$inst getName]
    regsub {u_ram_[ab]} $name {u_ram_} key
    dict lappend pairs $key $inst
  }
}
set x $core_left
foreach key [lsort [dict keys $pairs]] {
  set pair [lsort -command {apply {{first second} {string compare [$first getName] [$second getName]}}} \
                [dict get $pairs $key]]
  if {[llength $pair] != 2} {
    error "floorplan: delay line $key has [llength $pair] memories"
  }
  lassign $pair bank_a bank_b
  place_macro -macro_name [$bank_a getName] -orientation MY -location [list $x $core_bottom]
  set x [expr {$x + [width_of $bank_a] + $fft_channel}]
  place_macro -macro_name [$bank_b getName] -orientation R0 -location [list $x $core_bottom]
  set x [expr {$x + [width_of $bank_b]}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    place_macro -macro_name [$inst getName] -orientation MY -location [list $x $core_bottom]
    set x [expr {$x + [width_of $inst]}]
  }
}

# keep-outs: the halo of each memory is closed to the placer, as the rows are to legalization
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $micron)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
      [expr {min([$box xMax] + $halo_x, [$core xMax])}] [expr {min([$box yMax] + $halo_y, [$core yMax])}]
  }
}

# pins
# Release 1.0 placed the pins by edge: west, the sample input and the error reports above the FFT
# row; east, the combined carrier below the symbol buffer; south, the register port clear of the
# FFT row; north, the core clock and reset and scan, in the middle. Each later release keeps every
# pin where it was, so that it drops in for the one before. Another outline keeps each pin's edge
# and order (flow/pins_outline.py); the outline names the table.
source $::env(OUTLINE_PINS)
