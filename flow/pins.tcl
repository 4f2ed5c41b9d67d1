set block [ord::get_db_block]
set order_file [file join [file dirname [info script]] pin_order.txt]

# read the hand-off order
set edge_pins [dict create south {} west {}]
set listed [dict create]
set handle [open $order_file]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  lassign $line edge name
  if { ![dict exists $edge_pins $edge] } {
    utl::error FLW 101 "pin_order.txt: edge '$edge' of $name is not south or west"
  }
  if { [dict exists $listed $name] } {
    utl::error FLW 102 "pin_order.txt lists $name twice"
  }
  dict set listed $name $edge
  dict lappend edge_pins $edge $name
}
close $handle

# every signal port listed, and nothing else
set missing {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $listed [$bterm getName]] } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 103 "ports missing from pin_order.txt: $missing"
}
dict for {name edge} $listed {
  if { [$block findBTerm $name] eq "NULL" } {
    utl::error FLW 104 "pin_order.txt names $name, which is not a port"
  }
}

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]

# pins cross the edge on a layer that runs across it
set pin_layer [dict create south M5 west M4]
set pin_width 0.024
set pin_length 0.12

# the last slice column must stay clear of the row's end cap
set edge_inset [expr { round(1.08 * $dbu) }]

foreach edge {south west} {
  set names [dict get $edge_pins $edge]
  set count [llength $names]
  set layer_name [dict get $pin_layer $edge]
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if { $edge eq "south" } {
    set start [expr { [$core xMin] + $edge_inset }]
    set span [expr { [$core xMax] - [$core xMin] - 2 * $edge_inset }]
    set tracks [$grid getGridX]
  } else {
    set start [$core yMin]
    set span [expr { [$core yMax] - [$core yMin] }]
    set tracks [$grid getGridY]
  }
  set track_origin [lindex $tracks 0]
  set track_step [expr { [lindex $tracks 1] - $track_origin }]
  set pitch [expr { double($span) / $count }]
  utl::info FLW 105 [format "%s edge: %d pins on %s at a pitch of %.3f um" \
    $edge $count $layer_name [expr { $pitch / $dbu }]]

  set index 0
  foreach name $names {
    set along [expr { $start + ($index + 0.5) * $pitch }]
    set along [expr { $track_origin \
      + round(($along - $track_origin) / double($track_step)) * $track_step }]
    set along [expr { double($along) / $dbu }]
    if { $edge eq "south" } {
      set x $along
      set y [expr { [ord::dbu_to_microns [$die yMin]] + $pin_length / 2 }]
      set size [list $pin_width $pin_length]
    } else {
      set x [expr { [ord::dbu_to_microns [$die xMin]] + $pin_length / 2 }]
      set y $along
      set size [list $pin_length $pin_width]
    }
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}
