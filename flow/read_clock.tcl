# usage: CORNER=SS|TT|FF ODB=FILE SPEF=FILE router flow/read_clock.tcl, from the project root
# Arrival of the rising clk_reg at the register port's read gate and at the flops of its read bank.
set corner $::env(CORNER)
set library build/kit/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set path [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    if {[llength $path] != 1} {
      error "read_clock: no $group $vt Liberty for $corner"
    }
    read_liberty $path
  }
}
foreach memory {fakeram7_256x32 fakeram7_128x64 fakeram7_256x256 fakeram_256x128} {
  read_liberty $library/$memory.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/demod.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 1 [get_pins $pin]}
  if {![regexp {\(clk_reg \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "read_clock: no rising clk_reg arrival at $pin:\n$text"
  }
  return [list $early $late]
}

set gate u_regport.u_read_gate.g_weak.u_cell
lassign [arrival $gate/CLK] early late
puts [format "read_clock %s gate     %7.1f %7.1f" $corner $early $late]

set flops [get_cells {u_regport.reg_rdata*}]
if {[llength $flops] != 32} {
  error "read_clock: [llength $flops] flops in the read bank, not 32"
}
set earliest 1e30
set latest -1e30
foreach flop $flops {
  lassign [arrival [get_full_name $flop]/CLK] early late
  set earliest [expr {min($earliest, $early)}]
  set latest [expr {max($latest, $late)}]
}
puts [format "read_clock %s bank     %7.1f %7.1f" $corner $earliest $latest]
