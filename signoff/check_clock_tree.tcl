# the sign-off command holds the port registers' skew to its own limit, so those rows are figures only
set database $::env(CLOCK_TREE_DB)
set corner $::env(CLOCK_TREE_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# libraries of the corner
set libraries [glob -nocomplain $lib_dir/asap7sc7p5t_*_LVT_${corner}_nldm_2*.lib* $lib_dir/asap7sc7p5t_*_SLVT_${corner}_nldm_2*.lib*]
if { [llength $libraries] == 0 } {
  puts "clock tree FAIL: no $corner libraries in $lib_dir"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}

read_db $database

# the SRAMs are the database's block macros, each with the kit's typical view only
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" && [lsearch -exact $sram_masters [$master getName]] < 0 } {
    lappend sram_masters [$master getName]
  }
}
if { [llength $sram_masters] == 0 } {
  puts "clock tree FAIL: no block macro in $database"
  exit 1
}
foreach master $sram_masters {
  if { ![file exists $lib_dir/$master.lib] } {
    puts "clock tree FAIL: no Liberty view $lib_dir/$master.lib"
    exit 1
  }
  read_liberty $lib_dir/$master.lib
}
read_sdc $::env(CLOCK_TREE_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]

# parasitics of a routed database come from the flow's SPEF beside it
# An extraction in this session gave clock arrivals about 55 ps below those of the flow's SPEF
# and of the sign-off command's own extraction, so it is not used.
source $platform/setRC.tcl
set routed [regexp {(route|final)} [file tail $database]]
if { [info exists ::env(CLOCK_TREE_PARASITICS)] && $::env(CLOCK_TREE_PARASITICS) eq "placement" } {
  set routed 0
}
if { $routed } {
  set spef [file rootname $database].spef
  if { ![file exists $spef] } {
    puts "clock tree FAIL: no parasitics $spef beside the routed database"
    exit 1
  }
  read_spef $spef
  set parasitics "read from [file tail $spef]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

proc clock_pins_of { pins clock_pins } {
  set names {}
  foreach pin $pins {
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  set selected {}
  foreach pin $clock_pins {
    if { [dict exists $names [get_full_name [get_cells -of_objects $pin]]] } {
      lappend selected $pin
    }
  }
  return $selected
}

proc latency_row { corner clock group pins } {
  if { [llength $pins] == 0 } {
    puts "clock tree FAIL: no registers in group $group of $clock"
    exit 1
  }
  set low 1e30
  set high -1e30
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      puts "clock tree FAIL: no clock arrival at [get_full_name $pin]"
      exit 1
    }
    set low [expr { min($low, $arrival) }]
    set high [expr { max($high, $arrival) }]
  }
  puts [format "%-4s %-5s %-22s %7d %9.1f %9.1f %7.1f" $corner $clock $group [llength $pins] $low $high \
    [expr { $high - $low }]]
  return [list $low $high]
}

# port register groups
set stream_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid}]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid s_axis_tready}]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]

puts "clock tree of $database at $corner, parasitics $parasitics, no derate (ps)"
puts "figures only: skew at the port registers is checked by the sign-off command; the SRAM pin rule is checked here"
puts [format "%-4s %-5s %-22s %7s %9s %9s %7s" corner clock group flops "min ins" "max ins" skew]
foreach clock {clk hclk} {
  set clock_pins [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_clock"]
  if { $clock eq "clk" } {
    latency_row $corner $clock "s_axis input registers" \
      [clock_pins_of [get_fanout -from $stream_inputs -endpoints_only] $clock_pins]
    latency_row $corner $clock "m_axis output registers" \
      [clock_pins_of [get_fanin -to $stream_outputs -startpoints_only] $clock_pins]
  } else {
    latency_row $corner $clock "AHB input registers" \
      [clock_pins_of [get_fanout -from $ahb_inputs -endpoints_only] $clock_pins]
    latency_row $corner $clock "AHB output registers" \
      [clock_pins_of [get_fanin -to $ahb_outputs -startpoints_only] $clock_pins]
  }
  if { $clock eq "clk" } {
    set srams [get_cells -hierarchical -filter "is_memory"]
    set sram_pins [get_pins -of_objects $srams -filter "is_clock"]
    latency_row $corner $clock "SRAM clock pins" $sram_pins
    set flop_pins {}
    foreach pin $clock_pins {
      if { [regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]] } {
        lappend flop_pins $pin
      }
    }
    set flop_range [latency_row $corner $clock "flip-flops" $flop_pins]
  }
  latency_row $corner $clock "all registers" $clock_pins
}

# gated SRAM clock pins
# Each SRAM clock pin must be reached from a clock gate through buffers only, be that gate's only
# load, and arrive within the range of the clk flip-flops' arrivals at the same corner, so that the
# SRAMs are balanced with the registers that launch their inputs and capture their outputs.
proc driver_of { pin } {
  set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if { [llength $drivers] != 1 } {
    return ""
  }
  return [lindex $drivers 0]
}

proc is_buffer { cell } {
  return [regexp {^(BUF|HB)} [get_property $cell ref_name]]
}

proc source_gate { pin } {
  set driver [driver_of $pin]
  while { $driver ne "" && [is_buffer [get_cells -of_objects $driver]] } {
    set driver [driver_of [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  }
  if { $driver eq "" || ![regexp {^ICG} [get_property [get_cells -of_objects $driver] ref_name]] } {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc gate_loads { gate } {
  set loads {}
  set outputs [get_pins -of_objects $gate -filter "direction == output"]
  while { [llength $outputs] > 0 } {
    set outputs [lassign $outputs output]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if { [is_buffer $cell] } {
        lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend loads $load
      }
    }
  }
  return $loads
}

# every SRAM has at least one clock pin, and the banks are four
if { [llength $srams] != 4 } {
  puts "clock tree FAIL: [llength $srams] SRAMs, not 4"
  exit 1
}
foreach sram $srams {
  if { [llength [get_pins -of_objects $sram -filter "is_clock"]] == 0 } {
    puts "clock tree FAIL: no clock pin on [get_full_name $sram]"
    exit 1
  }
}
lassign $flop_range flop_low flop_high
set misses 0
foreach pin $sram_pins {
  set gate [source_gate $pin]
  set arrival [get_property $pin arrival_max_rise]
  set verdict PASS
  if { $gate eq "" } {
    set verdict "FAIL (no clock gate ahead of it)"
  } elseif { [llength [gate_loads $gate]] != 1 } {
    set verdict "FAIL ([llength [gate_loads $gate]] loads behind its gate)"
  } elseif { ![string is double -strict $arrival] } {
    set verdict "FAIL (no clock arrival)"
  } elseif { $arrival < $flop_low || $arrival > $flop_high } {
    set verdict "FAIL (outside the flip-flops' arrivals)"
  }
  if { $verdict ne "PASS" } {
    incr misses
  }
  set gate_name [expr { $gate eq "" ? "none" : [get_full_name $gate] }]
  set arrival_text [expr { [string is double -strict $arrival] ? [format %.1f $arrival] : "none" }]
  puts [format "SRAM pin %-36s gate %-36s %s ps, flip-flops %.1f to %.1f ps: %s" [get_full_name $pin] \
    $gate_name $arrival_text $flop_low $flop_high $verdict]
}
if { $misses > 0 } {
  puts "clock tree FAIL: $misses of [llength $sram_pins] SRAM clock pins break the gated-pin rule at $corner"
  exit 1
}
puts "clock tree DONE"
