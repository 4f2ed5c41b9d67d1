# setup paths and threshold voltages of a final layout at the speed grade's period, for the
# specification's section Speed grade: sta -exit runs/grade_paths.tcl, with LIBS, NETLIST, SPEF, SDC,
# TARAWA_CLK_PERIOD_PS and REPORT set in the environment. It writes REPORT and REPORT.ends, .ahead
# and .vt beside it. SPEF is the sign-off command's slow-corner extraction of the
# same layout, so that the paths are timed on the sign-off parasitics.
foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design tarawa_pnc
read_spef $::env(SPEF)

set ::clock_tree_built 1
source $::env(SDC)

# every endpoint within 20 ps of zero, one path each
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 20 \
  -fields {input_pin fanout cap slew} -digits 4 > $::env(REPORT)

# the worst paths into and out of the SRAMs
set srams [get_cells -filter "is_memory" *]
if { [llength $srams] != 4 } {
  error "found [llength $srams] SRAMs, not 4"
}
report_checks -path_delay max -from $srams -fields {input_pin fanout cap slew} -digits 4 >> $::env(REPORT)
report_checks -path_delay max -to $srams -fields {input_pin fanout cap slew} -digits 4 >> $::env(REPORT)
# every setup endpoint's slack
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4 \
  > $::env(REPORT).ends

# useful skew: the slack ahead of each register that misses, which a later clock edge there would take
set missed {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  lappend missed [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
}
set ahead [open $::env(REPORT).ahead w]
foreach entry $missed {
  lassign $entry pin slack
  set next [find_timing_paths -path_delay max -from [get_cells -of_objects [get_pins $pin]]]
  set next_slack [expr { [llength $next] ? [sta::time_sta_ui [[lindex $next 0] slack]] : "none" }]
  puts $ahead "$pin $slack $next_slack"
}
close $ahead
# each cell's threshold voltage and the worst setup slack through it
set out [open $::env(REPORT).vt w]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if { ![regexp {_ASAP7_75t_(L|SL)$} $master -> vt] || [regexp {^(FILLER|DECAP|TAP)} $master] } {
    continue
  }
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  puts $out "[get_full_name $cell] $master $vt [expr { $worst eq "" ? "none" : $worst }]"
}
close $out
puts "grade paths DONE"
