# routed wire of the signal and clock nets, summed by the unit of each net's driver
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set totals {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set unit other
  if {[$net getSigType] eq "CLOCK"} {
    set unit clock
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set name [[$iterm getInst] getName]
        # repair and port buffers carry their kind and a number
        set unit [regsub {\d+$} [lindex [split $name .] 0] {}]
        break
      }
    }
  }
  if {![dict exists $totals $unit]} {
    dict set totals $unit 0.0
  }
  dict set totals $unit [expr {[dict get $totals $unit] + [$wire getLength] / $micron}]
}
set sum 0.0
foreach {unit length} [lsort -stride 2 -index 1 -real -decreasing $totals] {
  puts [format "wire by unit: %-14s %10.0f um" $unit $length]
  set sum [expr {$sum + $length}]
}
puts [format "wire by unit: %-14s %10.0f um" all $sum]
