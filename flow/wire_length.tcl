# usage: ODB=FILE router flow/wire_length.tcl
# Routed wire length of the signal nets, of the nets on SI pins, and of every net on a scan link
# (from the launching flop's output through buffers and inverters to the SI pin).
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc net_length {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0 : [$wire getLength]}
}

proc single_input {inst} {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  expr {[llength $inputs] == 1 && $outputs == 1 && ![[$inst getMaster] isBlock] ? [lindex $inputs 0] : "NULL"}
}

set total 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    incr total [net_length $net]
  }
}

set on_si {}
set on_link {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  dict set on_si [$net getName] [net_length $net]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    dict set on_link [$net getName] [net_length $net]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [single_input $driver]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
}
set si_total [tcl::mathop::+ 0 {*}[dict values $on_si]]
set link_total [tcl::mathop::+ 0 {*}[dict values $on_link]]
puts [format "wire length: signal nets %.0f um; %d nets on SI pins %.0f um; %d nets on scan links %.0f um" \
        [expr {$total / $micron}] [dict size $on_si] [expr {$si_total / $micron}] [dict size $on_link] \
        [expr {$link_total / $micron}]]
