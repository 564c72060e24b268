# usage: DEF=placed.def OUT=faulty.def openroad tests/cases/floorplan_faults/damage.tcl
#
# Four faults for the floorplan check: a memory turned to MX, a memory moved off the north
# edge, an east pin moved to the north edge, and chain 3 cut after its first flop.
# failures.txt holds what the check printed on the placed design with these faults.
set kit build/kit/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_256x32 fakeram7_128x64 fakeram7_256x256 fakeram_256x128} {
  read_lef $kit/lef/$memory.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set grid_b [$block findInst u_interp.u_grid_b.u_macro]
$grid_b setPlacementStatus PLACED
$grid_b setOrient MX

set bank_b [$block findInst u_symbuf.u_bank_b.u_macro]
$bank_b setPlacementStatus PLACED
lassign [$bank_b getLocation] x y
$bank_b setLocation $x [expr {$y - 4 * $micron}]

set pin [lindex [[$block findBTerm out_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set width [$box getDX]
set height [$box getDY]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - $height}] \
  [expr {[$die xMax] / 2 + $width}] [$die yMax]

set nets [list [[$block findBTerm "scan_in\[3\]"] getNet]]
set first {}
while {$first eq {} && [llength $nets]} {
  set next_nets {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set first [$iterm getInst]
      } elseif {[[$iterm getInst] findITerm Y] ne "NULL"} {
        lappend next_nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set nets $next_nets
}
foreach load [[[$first findITerm QN] getNet] getITerms] {
  if {[[$load getMTerm] getName] eq "SI"} {
    $load disconnect
  }
}

write_def $::env(OUT)
