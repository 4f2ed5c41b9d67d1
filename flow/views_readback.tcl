set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# the hand-off views alone, one corner's libraries and no sign-off helper. The kit's libraries
# give timing groups on a few output pins that the timer ignores with a warning of its own.
suppress_msg 1212
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_CELL)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

report_checks -path_delay max -group_path_count 1 -digits 2
report_checks -path_delay min -group_path_count 1 -digits 2

# unconstrained endpoints, counted from the listing that check_setup prints
with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
foreach line [split $listing "\n"] {
  if { [string match "  *" $line] } {
    puts "unconstrained endpoint [string trim $line]"
  }
}
set unconstrained 0
if { [regexp {There (?:are|is) ([0-9]+) unconstrained endpoints?} $listing -> count] } {
  set unconstrained $count
} elseif { [string trim $listing] ne "" } {
  error "check_setup printed a listing that was not understood"
}

# figures in ns, from the timer's own seconds
set period [expr { [[lindex [get_clocks clk] 0] period] * 1e9 }]
set setup [expr { [sta::worst_slack_cmd max] * 1e9 }]
set hold [expr { [sta::worst_slack_cmd min] * 1e9 }]
puts [format "readback %s %s period_ns %.6f setup_slack_ns %.6f hold_slack_ns %.6f unconstrained %d" \
  $mode $corner $period $setup $hold $unconstrained]

# scan_en, timed in shift only
if { $mode eq "shift" } {
  foreach {kind delay} {setup max hold min} {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if { [llength $ends] == 0 } {
      error "no $kind path from scan_en"
    }
    set end [lindex $ends 0]
    puts [format "scan_en %s %s %s slack_ns %.6f to %s" $mode $corner $kind [expr { [$end slack] * 1e9 }] \
      [get_full_name [[$end vertex] pin]]]
  }
  puts [format "scan_en %s %s endpoints %d" $mode $corner \
    [llength [get_fanout -from [get_ports scan_en] -endpoints_only]]]
}
