# Times in ps, capacitances in fF. Read from the project root.
# The flow reads this file alone, with scan_en and scan_mode free. The sign-off modes put
# func.sdc or shift.sdc ahead of it, which set the case analysis and the shift periods.

set ::both_modes [expr {![info exists ::scan_shift]}]
if {$::both_modes} {
  set ::scan_shift 0
}

source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

source constraints/clocks.sdc
source constraints/environment.sdc
source constraints/sample_port.sdc
source constraints/output_port.sdc
source constraints/register_port.sdc
source constraints/scan_port.sdc
source constraints/crossings.sdc
