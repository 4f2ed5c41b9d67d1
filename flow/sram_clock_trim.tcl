# SRAM clock pins into the flip-flops' arrivals
# The tree builder reaches each SRAM clock pin through its ICGx1 gate and one large buffer, and
# leaves the pin at the late end of the flip-flops' arrivals. With the spare cells in, routing
# then moved two pins past the latest flip-flop at SS (run spares-draft). A gate whose pin
# arrives in the latest quarter of the flip-flops' range is therefore upsized, which brings the
# pin 3.5 to 5 ps earlier.
# On the single-port derivative of release 1.10 two pins arrived 3.4 ps before the earliest
# flip-flop and stayed 2.2 ps early after routing (run sp-clock-1.10). A pin that arrives before
# the earliest flip-flop therefore gets a BUFx4f ahead of the buffer that drives it, which brings
# it about 10 ps later. A smaller tree buffer made such a pin earlier, not later.
set flop_arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_clock"] {
  if { [regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend flop_arrivals [get_property $pin arrival_max_rise]
  }
}
if { [llength $flop_arrivals] == 0 } {
  utl::error FLW 901 "no flip-flop clock arrivals on clk"
}
set flop_low [tcl::mathfunc::min {*}$flop_arrivals]
set flop_high [tcl::mathfunc::max {*}$flop_arrivals]
set trim_limit [expr { $flop_high - ($flop_high - $flop_low) / 4.0 }]

proc sram_pin_gate { block pin } {
  set macro [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set net [[$macro findITerm [get_property $pin lib_pin_name]] getNet]
  for { set depth 0 } { $depth < 4 && $net ne "NULL" } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    if { [regexp {^ICG} [[$driver getMaster] getName]] } {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc sram_pin_driver { block pin } {
  set macro [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  foreach iterm [[[$macro findITerm [get_property $pin lib_pin_name]] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

set block [ord::get_db_block]
set trimmed 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "is_clock"] {
  set arrival [get_property $pin arrival_max_rise]
  set gate [sram_pin_gate $block $pin]
  if { $gate eq "" } {
    utl::error FLW 902 "no clock gate behind [get_full_name $pin]"
  }
  set master [[$gate getMaster] getName]
  set action "kept"
  if { $arrival > $trim_limit && [regsub {^ICGx1_} $master ICGx2_ stronger] } {
    $gate swapMaster [[ord::get_db] findMaster $stronger]
    set action "gate upsized to $stronger"
    incr trimmed
  } elseif { $arrival < $flop_low } {
    set driver [sram_pin_driver $block $pin]
    if { $driver eq "" || [$driver findITerm A] eq "NULL" } {
      utl::error FLW 904 "no buffer drives [get_full_name $pin]"
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins [$driver getName]/A] \
      -buffer_name sram_clock_delay -net_name sram_clock_delay
    set action "BUFx4f put ahead of [$driver getName]"
    incr trimmed
  }
  utl::info FLW 903 [format "SRAM pin %s at %.1f ps, flip-flops %.1f to %.1f ps, limit %.1f ps: %s" \
    [get_full_name $pin] $arrival $flop_low $flop_high $trim_limit $action]
}
if { $trimmed > 0 } {
  estimate_parasitics -placement
}
