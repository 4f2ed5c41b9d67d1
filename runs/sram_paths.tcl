# the SRAM paths of a final layout, for the specification's section Single-port SRAMs and the
# run record of release 1.6: sta -exit runs/sram_paths.tcl, with LIBS, NETLIST, SPEF, SDC,
# TARAWA_CLK_PERIOD_PS, CHECK (max for setup, min for hold) and REPORT set in the environment.
# SPEF is the sign-off command's extraction at the corner of LIBS. Each line of REPORT is a path
# group, its worst slack in ps, its startpoint and endpoint; REPORT.paths holds the paths.
foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design tarawa_pnc
read_spef $::env(SPEF)

set ::clock_tree_built 1
source $::env(SDC)

set check $::env(CHECK)
set srams [get_cells -filter "is_memory" *]
if { [llength $srams] != 4 } {
  error "found [llength $srams] SRAMs, not 4"
}

# input pins by role, from the pin names of either macro
proc sram_pins { srams pattern } {
  set pins {}
  foreach pin [get_pins -of_objects $srams] {
    if { [regexp $pattern [get_property $pin lib_pin_name]] } {
      lappend pins $pin
    }
  }
  if { [llength $pins] == 0 } {
    error "no SRAM pin matches $pattern"
  }
  return $pins
}

# the SRAM clock gates' enables
set gate_enables {}
foreach pin [get_pins -hierarchical */ENA] {
  if { [regexp {u_sram_[0-3][./]} [get_full_name $pin]] } {
    lappend gate_enables $pin
  }
}
if { [llength $gate_enables] == 0 } {
  error "no SRAM clock gate found"
}

set groups [list \
  address [sram_pins $srams {^(addr_in|raddr_in|waddr_in)}] \
  read_select [sram_pins $srams {^(ce_in|ren_in)$}] \
  write_select [sram_pins $srams {^(we_in|wen_in)$}] \
  write_data [sram_pins $srams {^(wd_in|wdata_in)}] \
  gate_enable $gate_enables]

set out [open $::env(REPORT) w]
set paths [open $::env(REPORT).paths w]
proc report_group { out paths name path_ends } {
  if { [llength $path_ends] == 0 } {
    puts $out "$name none"
    return
  }
  set path_end [lindex $path_ends 0]
  puts $out [format "%s %.1f %s" $name [sta::time_sta_ui [$path_end slack]] \
    [get_full_name [$path_end pin]]]
}

foreach {name pins} $groups {
  set ends [find_timing_paths -path_delay $check -to $pins -group_path_count 1]
  report_group $out $paths $name $ends
  foreach path_end $ends {
    puts $paths "== $name"
    close $paths
    report_checks -path_delay $check -to $pins -fields {input_pin fanout cap slew} -digits 1 >> $::env(REPORT).paths
    set paths [open $::env(REPORT).paths a]
  }
}
set ends [find_timing_paths -path_delay $check -from $srams -group_path_count 1]
report_group $out $paths read_data $ends
puts $paths "== read_data"
close $paths
report_checks -path_delay $check -from $srams -fields {input_pin fanout cap slew} -digits 1 >> $::env(REPORT).paths
close $out
puts "sram paths DONE"
