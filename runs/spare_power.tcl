# leakage of the spare and tie cells at TT, the sign-off power corner, against the whole block's,
# for the run records: sta -exit runs/spare_power.tcl, with LIBS and NETLIST set in the
# environment. The tie outputs are held at 0, so each spare leaks in the state that its tied
# inputs give it; the rest of the block leaks at the timer's default state probabilities.
foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design tarawa_pnc

set spares [get_cells spare_*]
if { [llength $spares] == 0 } {
  error "no spare cells in $::env(NETLIST)"
}
create_clock -name clk -period 941 [get_ports clk]
set_power_activity -pins [get_pins spare_*_tie_0/L] -activity 0 -duty 0
with_output_to_variable listing { report_power -instances [get_cells spare_*] -digits 9 }
set leakage 0.0
set counted 0
foreach line [split $listing "\n"] {
  if { [regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+spare_\S+$} $line -> internal switching leak total] } {
    set leakage [expr { $leakage + $leak }]
    incr counted
  }
}
if { $counted != [llength $spares] } {
  error "read $counted of [llength $spares] spare cells from the power report"
}
with_output_to_variable listing { report_power -digits 9 }
if { ![regexp {\nTotal\s+\S+\s+\S+\s+(\S+)\s+(\S+)} $listing -> total_leakage total] } {
  error "no total in the power report"
}
puts [format "spare and tie cells %d: leakage %.3f uW at TT; the block's leakage %.3f uW" \
  $counted [expr { $leakage * 1e6 }] [expr { $total_leakage * 1e6 }]]
