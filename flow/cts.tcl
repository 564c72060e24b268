# clock wires
# The platform prices clock wires at 51 ohm/um. The trunks are routed on M5 and above, at about 19.
set_wire_rc -clock -layer M5

# From the tree on, wires are estimated as extraction will find them, where the flow gives the
# means. Hold repair after the tree then pads no lead that the routed tree does not have.
if {[info exists ::env(WIRE_ESTIMATE_TCL)]} {
  source $::env(WIRE_ESTIMATE_TCL)
}

# placement's hold buffers at the memories
# Placement timed the memories' 50 ps hold against ideal clocks and padded their inputs. The memory
# branch built after the tree clocks each memory ahead of its drivers, so these buffers only cost
# setup there. A buffer goes when its chain ends at memory pins alone.
set block [ord::get_db_block]

proc feeds_memories_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {![string match hold* [$inst getName]]} {
      return 0
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && ![feeds_memories_only [$output getNet]]} {
        return 0
      }
    }
  }
  return 1
}

set hold_buffers {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || ![[$inst getMaster] isCoreAutoPlaceable]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [feeds_memories_only [$iterm getNet]]} {
      lappend hold_buffers [$inst getName]
    }
  }
}
if {[llength $hold_buffers]} {
  remove_buffers {*}[get_cells $hold_buffers]
}
utl::report "cts: [llength $hold_buffers] hold buffers removed from memory inputs"

# memory gates off the register tree
# Each memory's clock gate drives its clock pin alone. The gates' own clock pins are hung on a
# branch of their own once the tree stands, so the tree builder balances flops only.
set ::memories {}
set ::memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate {}
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq {} || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: the clock pin of [$inst getName] is not driven by a clock gate"
  }
  lappend ::memories [$inst getName]
  dict set ::memory_gates [$inst getName] [$gate getName]
  [[$inst findITerm clk] getNet] setSigType CLOCK
  [$gate findITerm CLK] disconnect
}
utl::report "cts: [llength $::memories] memory clock gates taken off the tree"
