source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set failures {}

# constraints read afresh, noting every query that finds nothing
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched {}
foreach query $queries {
  rename $query unchecked_$query
  proc $query {args} [format {
    set found [unchecked_%1$s {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "%1$s $args"
    }
    return $found
  } $query]
}
source $::env(TARAWA_FLOW_SDC)
foreach query $queries {
  rename $query ""
  rename unchecked_$query $query
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# every endpoint constrained, every register clocked, no loops
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
puts $setup_report
# The spare flip-flops take their clock from a tie cell, so check_setup lists their clock pins as
# unclocked. Those are counted apart; any other unclocked pin, or any other warning, fails.
set warning ""
set listed {}
set spare_clock_pins 0
foreach line [concat [split $setup_report "\n"] [list "Warning: end"]] {
  if {[regexp {^Warning: (.*)} $line -> text]} {
    if {$warning ne ""} {
      set others [lsearch -all -inline -not -regexp $listed {^spare_[0-9]+_sdfh_[0-9]+/CLK$}]
      if {[regexp {unclocked register/latch pins} $warning] && [llength $listed] > 0 && [llength $others] == 0} {
        set spare_clock_pins [llength $listed]
      } else {
        lappend failures "check_setup: $warning"
      }
    }
    set warning $text
    set listed {}
  } elseif {$warning ne "" && [regexp {^\s+(\S+)\s*$} $line -> item]} {
    lappend listed $item
  }
}
puts "spare flip-flops' clock pins, tied and unclocked as planned: $spare_clock_pins"

# macros placed inside the core, apart, and in a legal orientation
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend failures "macro $name is not placed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name reaches outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] == 0} {
  lappend failures "no macro found"
}

# standard cells legal beside the macros
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# supply pins of every instance on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "[expr {$open_supplies - 10}] more supply pins are not connected"
}

# placed views for the early sign-off and the equivalence check
write_def $::env(CHECK_DEF)
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $::env(CHECK_NETLIST)

foreach failure $failures {
  puts "FLOW CHECK FAIL: $failure"
}
if {[llength $failures] > 0} {
  puts "FLOW CHECKS FAILED: [llength $failures]"
  exit 1
}
puts "FLOW CHECKS PASSED"
