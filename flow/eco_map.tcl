# usage: SOURCE_DIR=FOLDER RESULTS_DIR=FOLDER ECO_MAP=FILE router flow/eco_map.tcl, from the project root
set release $::env(SOURCE_DIR)
set results $::env(RESULTS_DIR)

read_db $release/6_final.odb
set block [ord::get_db_block]

# map rows
set moves {}
set created {}
set changed {}
set map [open $::env(ECO_MAP)]
foreach line [split [read $map] \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "kind\t*" $line]} {
    continue
  }
  lassign [split $line \t] kind instance pin old new island length
  switch $kind {
    spare - move { lappend moves [list $kind $instance $pin $old $new] }
    new_net { lappend created $new }
    net { lappend changed $new }
    default { error "eco map: cannot parse line: $line" }
  }
}
close $map

set listed [lsort [concat $created $changed]]
set touched {}
foreach move $moves {
  lassign $move kind instance pin old new
  foreach name [list $old $new] {
    if {$name ne "-" && $name ni $touched} {
      lappend touched $name
    }
  }
}
if {[lsort $touched] ne $listed} {
  error "eco map: the nets of the pin rows ([lsort $touched]) are not the nets listed ($listed)"
}

# dont_touch lifted only on the mapped spares and the tie nets they leave
set spares {}
set ties {}
foreach move $moves {
  lassign $move kind instance pin old new
  if {$kind eq "spare" && $instance ni $spares} {
    lappend spares $instance
  }
  if {$kind eq "spare" && $old ne "-" && $old ni $ties} {
    lappend ties $old
  }
}
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco map: no spare $name"
  }
  if {![$inst isDoNotTouch] && [[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_R"} {
    error "eco map: spare $name has no dont_touch, so the database is not the release's"
  }
  $inst setDoNotTouch 0
}
foreach name $ties {
  [$block findNet $name] setDoNotTouch 0
}

foreach name $created {
  if {[$block findNet $name] ne "NULL"} {
    error "eco map: net $name exists already"
  }
  odb::dbNet_create $block $name
}

# pin moves, each from the net that the map expects
foreach move $moves {
  lassign $move kind instance pin old new
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco map: no cell $instance"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$now ne $old} {
    error "eco map: $instance/$pin is on $now, not $old"
  }
  if {$net ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [$block findNet $new]
}

foreach name $spares {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $ties {
  [$block findNet $name] setDoNotTouch 1
}

# the changed nets lose their wires, which the route makes anew
set wires 0
foreach name $listed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}

utl::report "eco map: [llength $moves] pins moved, [llength $created] nets created, [llength $changed] nets changed,\
  $wires wires removed, dont_touch lifted and set again on [llength $spares] spares and [llength $ties] tie nets"
write_db $results/eco_1_map.odb
write_def $results/eco_1_map.def
