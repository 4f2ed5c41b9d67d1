source [file join [file dirname [info script]] scan_clock.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# chains of each clock, by the index of their scan_in and scan_out ports
set chain_ports {clk {0 1 2 3 4 5 6 7} hclk {8}}
set max_length 500

set domain_flops [dict create clk {} hclk {}]
set vt_suffix ""
foreach inst [$block getInsts] {
  if { ![regexp {^SDFH.*(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> vt_suffix] } {
    continue
  }
  # spare flip-flops join no chain: their clock, data and scan inputs are tied
  if { [string match spare_* [$inst getName]] } {
    continue
  }
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    utl::error FLW 701 "[$inst getName] is not placed, so it cannot be stitched by location"
  }
  set domain [scan_clock_root $inst]
  if { ![dict exists $domain_flops $domain] } {
    utl::error FLW 702 "[$inst getName] is clocked from '$domain', not clk or hclk"
  }
  set box [$inst getBBox]
  dict lappend domain_flops $domain [list $inst [$box xCenter] [$box yCenter]]
}

proc is_first_sync_stage { inst } {
  regexp {\.stage_1(\[[0-9]+\]|_[0-9]+_)?(\$.*)?$} [string map {\\ "" / .} [$inst getName]]
}

# order by location
# Each chain takes a band of rows. It runs east along the lower half of its band and back
# west along the upper half, so that both ends lie near its ports on the west edge.
set chains {}
dict for {domain flops} $domain_flops {
  set ports [dict get $chain_ports $domain]
  set count [llength $ports]
  set total [llength $flops]
  if { $total > $count * $max_length } {
    utl::warn FLW 703 "$total flops on $domain need more than $count chains of $max_length"
  }
  set by_height [lsort -real -index 2 $flops]
  for { set chain 0 } { $chain < $count } { incr chain } {
    set band [lrange $by_height [expr { $chain * $total / $count }] \
      [expr { ($chain + 1) * $total / $count - 1 }]]
    set half [expr { [llength $band] / 2 }]
    set order [concat [lsort -real -increasing -index 1 [lrange $band 0 [expr { $half - 1 }]]] \
      [lsort -real -decreasing -index 1 [lrange $band $half end]]]
    set order [lmap entry $order { lindex $entry 0 }]

    # a chain may not end on a synchronizer's first stage
    if { [is_first_sync_stage [lindex $order end]] } {
      for { set index [expr { [llength $order] - 2 }] } { $index >= 0 } { incr index -1 } {
        if { ![is_first_sync_stage [lindex $order $index]] } {
          set last [lindex $order $index]
          set order [concat [lreplace $order $index $index] [list $last]]
          break
        }
      }
    }
    lappend chains [list $domain [lindex $ports $chain] $order]
  }
}

proc make_buffer { name master_name net_in net_out x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 704 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min($x, [$core xMax] - [$master getWidth])) }]
  set y [expr { max([$core yMin], min($y, [$core yMax] - [$master getHeight])) }]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net { name } {
  set block [ord::get_db_block]
  set base $name
  set suffix 0
  while { [$block findNet $name] ne "NULL" } {
    set name "${base}_[incr suffix]"
  }
  return [odb::dbNet_create $block $name]
}

# links, with a port buffer at each end
foreach chain $chains {
  lassign $chain domain port order
  set in_bterm [$block findBTerm "scan_in\[$port\]"]
  set out_bterm [$block findBTerm "scan_out\[$port\]"]
  if { $in_bterm eq "NULL" || $out_bterm eq "NULL" } {
    utl::error FLW 705 "scan_in\[$port\] or scan_out\[$port\] is not a port"
  }

  set in_net [$in_bterm getNet]
  if { $in_net eq "NULL" } {
    set in_net [new_net "scan_in_$port"]
    $in_bterm connect $in_net
  }
  set pin_box [$in_bterm getBBox]
  set first_net [new_net "scan_in_${port}_buffered"]
  make_buffer "scan_in_buffer_$port" "BUFx2$vt_suffix" $in_net $first_net \
    [$pin_box xMax] [$pin_box yMin]
  [[lindex $order 0] findITerm SI] connect $first_net

  for { set index 1 } { $index < [llength $order] } { incr index } {
    set previous [[lindex $order [expr { $index - 1 }]] findITerm QN]
    set net [$previous getNet]
    if { $net eq "NULL" } {
      set net [new_net "scan_link_${port}_$index"]
      $previous connect $net
    }
    [[lindex $order $index] findITerm SI] connect $net
  }
  set last [[lindex $order end] findITerm QN]
  set last_net [$last getNet]
  if { $last_net eq "NULL" } {
    set last_net [new_net "scan_out_${port}_link"]
    $last connect $last_net
  }

  # the scan output was tied low, directly or behind a port buffer
  set out_net [$out_bterm getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    utl::error FLW 706 "scan_out\[$port\] has no driver"
  }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if { [regexp {^BUF} $driver_master] } {
    set tie_input [$driver_inst findITerm A]
    set tie_net [$tie_input getNet]
    $tie_input disconnect
    $tie_input connect $last_net
  } elseif { [regexp {^TIELO} $driver_master] } {
    set tie_net $out_net
    if { [llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]] > 1 } {
      $out_bterm disconnect
      set out_net [new_net "scan_out_$port"]
      $out_bterm connect $out_net
    } else {
      odb::dbInst_destroy $driver_inst
      set tie_net "NULL"
    }
    set pin_box [$out_bterm getBBox]
    make_buffer "scan_out_buffer_$port" "BUFx2$vt_suffix" $last_net $out_net \
      [$pin_box xMax] [$pin_box yMin]
  } else {
    utl::error FLW 707 "scan_out\[$port\] is driven by $driver_master, not a tie cell"
  }

  # drop the tie cell once it drives nothing
  if { $tie_net ne "NULL" } {
    set loads 0
    set tie_cells {}
    foreach iterm [$tie_net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend tie_cells [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads == 0 && [llength [$tie_net getBTerms]] == 0 } {
      foreach tie $tie_cells {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 708 "chain $port on $domain: [llength $order] flops"
}

# scan enable tree
# The tree is built by location: each leaf buffer drives a run of one chain, and each
# branch buffer a run of leaves. It starts behind the port buffer where there is one.
set enable_net [[$block findBTerm scan_en] getNet]
set loads [lmap iterm [$enable_net getITerms] {
  if { [$iterm isOutputSignal] } { continue }
  set iterm
}]
if { [llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
  set enable_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

set sinks {}
foreach chain $chains {
  foreach inst [lindex $chain 2] {
    lappend sinks [$inst findITerm SE]
  }
}

proc drive_groups { sinks group master_name level source_net } {
  set drivers {}
  set index 0
  for { set start 0 } { $start < [llength $sinks] } { incr start $group } {
    set members [lrange $sinks $start [expr { $start + $group - 1 }]]
    set x 0
    set y 0
    foreach iterm $members {
      set box [[$iterm getInst] getBBox]
      set x [expr { $x + [$box xCenter] }]
      set y [expr { $y + [$box yCenter] }]
    }
    set x [expr { $x / [llength $members] }]
    set y [expr { $y / [llength $members] }]
    set net [new_net "scan_en_${level}_$index"]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    set buffer [make_buffer "scan_en_${level}_buffer_$index" $master_name $source_net $net $x $y]
    lappend drivers [$buffer findITerm A]
    incr index
  }
  return $drivers
}

set leaves [drive_groups $sinks 24 "BUFx4f$vt_suffix" leaf $enable_net]
set branches [drive_groups $leaves 12 "BUFx12f$vt_suffix" branch $enable_net]
utl::info FLW 709 "scan_en tree: [llength $branches] branch and [llength $leaves] leaf buffers"

global_connect

# chain lists for the shift simulation
set list_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set handle [open $list_file w]
foreach chain $chains {
  lassign $chain domain port order
  puts $handle "chain $port $domain scan_in\[$port\] scan_out\[$port\] [llength $order]"
  foreach inst $order {
    puts $handle "  [$inst getName]"
  }
}
close $handle
utl::info FLW 710 "chain lists written to $list_file"
