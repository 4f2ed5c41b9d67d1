source [file join [file dirname [info script]] .. flow scan_clock.tcl]

# released routed database and its constraints
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# global routes of the start, so that only what the edits touch is routed again
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route
global_route -start_incremental

set new_cells {}
set touched_nets {}
set old_sink_nets {}

proc touch { net } {
  if { $net ne "NULL" } {
    lappend ::touched_nets [$net getName]
  }
}

proc new_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# A port is taken behind its input buffer, as every other load of the port is.
proc port_net { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error ECO 1 "no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# The layout keeps the escapes of the netlist's names.
proc layout_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc resolve { reference } {
  lassign $reference kind name pin
  switch $kind {
    register {
      set inst [$::block findInst [layout_name $name]]
      if { $inst eq "NULL" } {
        utl::error ECO 2 "no register $name in the layout"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        set net [new_net "eco_[string map {. _ [ _ ] _ $ _ \\ {}} $name]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [port_net $name]
    }
    net {
      return [new_net $name]
    }
  }
  utl::error ECO 3 "unknown reference $reference"
}

proc make_inst { name master_name } {
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error ECO 4 "no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_cells $inst
  return $inst
}

# nearest register of a clock, with its clock pin on an ungated leaf of the tree
proc nearest_register { clock x y } {
  set best ""
  set best_distance 1e30
  foreach inst [$::block getInsts] {
    if { ![regexp {^SDFH} [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "NONE" } {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if { $clock_net eq "NULL" || ![regexp "^clknet_leaf_.*_${clock}\$" [$clock_net getName]] } {
      continue
    }
    set box [$inst getBBox]
    set distance [expr { abs([$box xCenter] - $x) + abs([$box yCenter] - $y) }]
    if { $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# edits of the generated list
proc eco_register { name master clock } {
  set name [layout_name $name]
  set inst [make_inst $name $master]
  dict set ::new_registers $name $clock
}

proc eco_cell { name master inputs output_pin output_net } {
  set inst [make_inst $name $master]
  foreach { pin reference } $inputs {
    set net [resolve $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set net [new_net $output_net]
  [$inst findITerm $output_pin] connect $net
  touch $net
}

proc eco_sink { inst_name pin reference } {
  set inst [$::block findInst [layout_name $inst_name]]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    $iterm disconnect
    lappend ::old_sink_nets [$old getName]
    touch $old
  }
  set net [resolve $reference]
  $iterm connect $net
  touch $net
}

set new_registers [dict create]
source $::env(ECO_EDITS)

# dead logic of the replaced inputs
# Gates left without a load are removed, back along their inputs, until a register, a clock
# gate, a macro or a port is reached.
set removed_cells {}
set pending $old_sink_nets
while { [llength $pending] > 0 } {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads > 0 } {
    continue
  }
  set driver [driver_of $net]
  if { $driver eq "" } {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [regexp {^(SDF|DFF|ICG|fakeregfile|fakeram7|TIE)} $master] || [$inst isFixed] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      set input_net [$iterm getNet]
      touch $input_net
      lappend pending [$input_net getName]
    }
  }
  lappend removed_cells [list [$inst getName] $master]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach entry $removed_cells {
  puts "eco removed [lindex $entry 0] [lindex $entry 1]"
}

# first places, from the pins that each new cell connects to
proc pin_center { iterm } {
  set inst [$iterm getInst]
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    return ""
  }
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

set placed {}
for { set round 0 } { $round < 4 } { incr round } {
  foreach inst $new_cells {
    if { [$inst getName] in $placed } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] eq $inst } {
          continue
        }
        set center [pin_center $other]
        if { $center ne "" } {
          lappend xs [lindex $center 0]
          lappend ys [lindex $center 1]
        }
      }
    }
    if { [llength $xs] == 0 } {
      continue
    }
    set x [expr { int(([tcl::mathop::+ {*}$xs]) / [llength $xs]) }]
    set y [expr { int(([tcl::mathop::+ {*}$ys]) / [llength $ys]) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend placed [$inst getName]
  }
}
foreach inst $new_cells {
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    utl::error ECO 5 "[$inst getName] has no placed neighbour to start from"
  }
}

# clocks and scan enable of the new registers
# Each new register takes the scan enable of the nearest register of its clock, and its clock from a
# new leaf buffer beside that register's leaf buffer, fed from the same net. The leaves that the
# start cells hang on keep their loads, and so their latency.
set new_leaves [dict create]
dict for {name clock} $new_registers {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set neighbour [nearest_register $clock [$box xCenter] [$box yCenter]]
  if { $neighbour eq "" } {
    utl::error ECO 6 "no register on a $clock leaf"
  }
  set se_net [[$neighbour findITerm SE] getNet]
  [$inst findITerm SE] connect $se_net
  touch $se_net
  dict lappend new_leaves [[[$neighbour findITerm CLK] getNet] getName] $inst
}

set leaf_index 0
dict for {leaf_name registers} $new_leaves {
  set leaf [$block findNet $leaf_name]
  set driver [[driver_of $leaf] getInst]
  set buffer [make_inst eco_clkbuf_$leaf_index [[$driver getMaster] getName]]
  set trunk [[$driver findITerm A] getNet]
  [$buffer findITerm A] connect $trunk
  set net [new_net eco_clknet_$leaf_index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  touch $trunk
  touch $net
  set xs {}
  set ys {}
  foreach inst $registers {
    [$inst findITerm CLK] connect $net
    set box [$inst getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
    puts "eco clock [$inst getName] from eco_clknet_$leaf_index, beside $leaf_name"
  }
  $buffer setLocation [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
  $buffer setPlacementStatus PLACED
  incr leaf_index
}

# scan chains
# A new register goes into its clock's chain right after the nearest chained register, so that
# each link stays short. The chain file lists names as the layout writes them.
set chains {}
set chain_file [open $::env(ECO_START_CHAINS)]
while { [gets $chain_file line] >= 0 } {
  if { [regexp {^chain } $line] } {
    lappend chains [list $line {}]
  } elseif { [string trim $line] ne "" } {
    set last [lindex $chains end]
    lset chains end 1 [concat [lindex $last 1] [list [string trim $line]]]
  }
}
close $chain_file

proc chain_clock { chain } {
  return [lindex [lindex $chain 0] 2]
}

dict for {name clock} $new_registers {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set best_chain -1
  set best_index -1
  set best_distance 1e30
  for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
    if { [chain_clock [lindex $chains $chain]] ne $clock } {
      continue
    }
    set order [lindex [lindex $chains $chain] 1]
    for { set index 0 } { $index < [llength $order] - 1 } { incr index } {
      set other [$block findInst [lindex $order $index]]
      set other_box [$other getBBox]
      set distance [expr { abs([$other_box xCenter] - [$box xCenter]) + abs([$other_box yCenter] - [$box yCenter]) }]
      if { $distance < $best_distance } {
        set best_chain $chain
        set best_index $index
        set best_distance $distance
      }
    }
  }
  if { $best_chain < 0 } {
    utl::error ECO 7 "no chain on $clock for $name"
  }
  set order [lindex [lindex $chains $best_chain] 1]
  set previous [$block findInst [lindex $order $best_index]]
  set next [$block findInst [lindex $order [expr { $best_index + 1 }]]]
  # the link may run through hold buffers, which stay ahead of the new register
  set next_input [$next findITerm SI]
  set link [$next_input getNet]
  set source $link
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver [driver_of $source]
    if { $driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set source [[[$driver getInst] findITerm A] getNet]
  }
  if { $source ne [[$previous findITerm QN] getNet] } {
    utl::error ECO 8 "[$next getName] does not follow [$previous getName] in the layout"
  }
  $next_input disconnect
  [$inst findITerm SI] connect $link
  set output [[$inst findITerm QN] getNet]
  if { $output eq "NULL" } {
    set output [new_net "eco_scan_[llength $touched_nets]"]
    [$inst findITerm QN] connect $output
  }
  $next_input connect $output
  touch $link
  touch $output
  lset chains $best_chain 1 [linsert $order [expr { $best_index + 1 }] [$inst getName]]
  puts "eco chain [lindex [lindex $chains $best_chain] 0]: $name after [$previous getName]"
}

set chain_file [open $::env(ECO_CHAINS) w]
foreach chain $chains {
  lassign $chain header order
  set header [lreplace $header end end [llength $order]]
  puts $chain_file [join $header " "]
  foreach name $order {
    puts $chain_file "  $name"
  }
}
close $chain_file

# legal places for the new cells only
# Fill is taken out and every start cell is held still while the new cells are legalized. Fill that
# a new cell does not cover is put back under its own name; only the gaps left are filled anew.
set fill_pattern {^(FILLER|DECAP)}
set start_fill {}
foreach inst [$block getInsts] {
  if { [regexp $fill_pattern [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend start_fill [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

set held {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_cells $inst] >= 0 } {
    continue
  }
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# hold on the new pins
# The new cells are timed with placement estimates. An input of a new cell, or a pin that a new cell
# drives, whose hold slack is under the target gets a buffer in front of it. Nothing else in the
# layout is repaired, so that every start cell keeps its size.
set hold_target $::env(ECO_HOLD_TARGET)
set hold_master $::env(ECO_HOLD_BUFFER)
estimate_parasitics -placement
for { set round 0 } { $round < 3 } { incr round } {
  set short {}
  set loads {}
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        set pins [$net getITerms]
      } else {
        set pins [list $iterm]
      }
      foreach pin $pins {
        if { [$pin isInputSignal] && [[$pin getMTerm] getName] ni {CLK SE} } {
          lappend loads "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        }
      }
    }
  }
  foreach load [lsort -unique $loads] {
    foreach pin [get_pins $load] {
      set slack [get_property $pin slack_min]
      if { $slack ne "INF" && $slack < $hold_target } {
        lappend short $pin
        puts "eco hold [get_full_name $pin] $slack"
      }
    }
  }
  if { [llength $short] == 0 } {
    break
  }
  foreach pin $short {
    set buffer [insert_buffer -buffer_cell $hold_master -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net]
    set inst [$block findInst [get_full_name $buffer]]
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if { [lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

set refilled 0
foreach entry $start_fill {
  lassign $entry name master x0 y0 x1 y1 orient
  set covered 0
  foreach inst $new_cells {
    set box [$inst getBBox]
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      set covered 1
      puts "eco fill removed $name"
      break
    }
  }
  if { $covered } {
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  incr refilled
}
puts "eco fill restored $refilled of [llength $start_fill]"

foreach inst $new_cells {
  set box [$inst getBBox]
  puts "eco placed [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin]"
}
global_connect

# routing of the touched nets
global_route -end_incremental
set rerouted 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco wires removed from $rerouted nets, of [llength [lsort -unique $touched_nets]] nets touched"

detailed_route -output_drc $::env(ECO_OUT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(ECO_OUT_DIR)/antennas.rpt

# fill of the gaps that the start fill left, supplies, and the results
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_DB)
puts "eco DONE"
