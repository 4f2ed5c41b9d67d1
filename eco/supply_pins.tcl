read_db $::env(SUPPLY_ECO_START_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set layer_name $::env(SUPPLY_ECO_LAYER)
set layer [$tech findLayer $layer_name]
if { $layer eq "NULL" } {
  utl::error ECO 101 "no layer $layer_name"
}

proc microns { value } {
  return [format %.3f [expr { double($value) / $::dbu }]]
}

proc rect_text { rect } {
  return [join [lmap value $rect { microns $value }] " "]
}

# reference pin shapes
# Supply pins of the reference abstract on the strap layer, in dbu, by pin name.
proc read_supply_pins { path } {
  set handle [open $path]
  set pins [dict create]
  set pin ""
  set supply 0
  set on_layer 0
  while { [gets $handle line] >= 0 } {
    set words [regexp -all -inline {\S+} [string map {";" " ; "} $line]]
    switch -- [lindex $words 0] {
      PIN {
        set pin [lindex $words 1]
        set supply 0
        set on_layer 0
      }
      USE {
        set supply [expr { [lindex $words 1] in {POWER GROUND} }]
      }
      LAYER {
        set on_layer [expr { [lindex $words 1] eq $::layer_name }]
      }
      RECT {
        if { $pin ne "" && $supply && $on_layer } {
          dict lappend pins $pin [lmap value [lrange $words 1 4] { expr { round($value * $::dbu) } }]
        }
      }
      END {
        if { [lindex $words 1] eq $pin } {
          set pin ""
        }
      }
    }
  }
  close $handle
  return $pins
}

set reference [read_supply_pins $::env(SUPPLY_ECO_REFERENCE_LEF)]
if { [dict size $reference] == 0 } {
  utl::error ECO 102 "no supply pin on $layer_name in $::env(SUPPLY_ECO_REFERENCE_LEF)"
}

# every shape of a supply net, as layer, box and via name
proc net_shapes { net } {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via eq "NULL" } {
          set via [$sbox getBlockVia]
        }
        lappend shapes [list via [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$via getName]]
      } else {
        lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]]
      }
    }
  }
  return [lsort $shapes]
}

# the via's boxes on one layer, placed
proc via_boxes { sbox name } {
  set via [$sbox getTechVia]
  if { $via eq "NULL" } {
    set via [$sbox getBlockVia]
  }
  lassign [$sbox getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    if { [[$box getTechLayer] getName] eq $name } {
      lappend boxes [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
        [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
    }
  }
  return $boxes
}

proc inside { box outer } {
  lassign $box x1 y1 x2 y2
  lassign $outer ox1 oy1 ox2 oy2
  return [expr { $x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2 }]
}

proc overlaps { box other } {
  lassign $box x1 y1 x2 y2
  lassign $other ox1 oy1 ox2 oy2
  return [expr { $x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2 }]
}

set below_layer [[$layer getLowerLayer] getLowerLayer]
set below_name [$below_layer getName]
set cut_name [[$layer getLowerLayer] getName]
set total_straps 0
set total_vias 0
set total_uncovered 0

foreach pin [lsort [dict keys $reference]] {
  set net [$block findNet $pin]
  if { $net eq "NULL" || ![$net isSpecial] } {
    utl::error ECO 103 "the reference's supply pin $pin is no special net here"
  }
  set targets [dict get $reference $pin]
  set before [net_shapes $net]

  # straps, each matched to the reference shape of the same x extent
  set straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        lappend vias $sbox
      } elseif { [$sbox getTechLayer] eq $layer } {
        lappend straps $sbox
      }
    }
  }
  if { [llength $straps] != [llength $targets] } {
    utl::error ECO 104 "$pin has [llength $straps] straps on $layer_name, the reference [llength $targets] pin shapes"
  }
  set edits {}
  foreach sbox $straps {
    set matches [lsearch -all -inline -regexp $targets "^[$sbox xMin] \\S+ [$sbox xMax] "]
    if { [llength $matches] != 1 } {
      utl::error ECO 105 "$pin strap at x [microns [$sbox xMin]] to [microns [$sbox xMax]] matches [llength $matches] reference shapes"
    }
    set target [lindex $matches 0]
    set old [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    if { $old ne $target } {
      lappend edits [list $sbox $old $target]
    }
  }

  # vias whose landing on the strap layer would stand outside the new strap
  # Only a via from the layer below can be taken off, and only if the layer below keeps its
  # shape without it, so that the change stays on the strap layer and its cuts.
  set removed {}
  foreach edit $edits {
    lassign $edit sbox old target
    foreach via $vias {
      if { $via in $removed } {
        continue
      }
      foreach landing [via_boxes $via $layer_name] {
        if { [overlaps $landing $old] && ![inside $landing $target] } {
          if { [llength [via_boxes $via $below_name]] == 0 } {
            utl::error ECO 106 "$pin via at [rect_text $landing] reaches past the new strap end and does not come from $below_name"
          }
          lappend removed $via
          break
        }
      }
    }
  }
  set kept_below {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { $sbox in $removed } {
        continue
      }
      if { [$sbox isVia] } {
        lappend kept_below {*}[via_boxes $sbox $below_name]
      } elseif { [[$sbox getTechLayer] getName] eq $below_name } {
        lappend kept_below [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set uncovered 0
  foreach via $removed {
    foreach box [via_boxes $via $below_name] {
      set covered 0
      foreach kept $kept_below {
        if { [inside $box $kept] } {
          set covered 1
          break
        }
      }
      if { !$covered } {
        incr uncovered
      }
    }
  }

  # new strap ends
  set lengthened 0
  set shortened 0
  set cuts 0
  foreach via $removed {
    incr cuts [llength [via_boxes $via $cut_name]]
    odb::dbSBox_destroy $via
  }
  foreach edit $edits {
    lassign $edit sbox old target
    set swire [$sbox getSWire]
    set type [$sbox getWireShapeType]
    set direction [$sbox getDirection]
    odb::dbSBox_destroy $sbox
    lassign $target x1 y1 x2 y2
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $type $direction
    if { [lindex $target 3] - [lindex $target 1] > [lindex $old 3] - [lindex $old 1] } {
      incr lengthened
    } else {
      incr shortened
    }
    utl::info ECO 110 "$pin strap x [microns $x1] to [microns $x2]: y [microns [lindex $old 1]] to [microns [lindex $old 3]] becomes [microns $y1] to [microns $y2]"
  }

  # pin shapes follow the straps
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      set changed 0
      foreach box [$bpin getBoxes] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set name [[$box getTechLayer] getName]
        foreach edit $edits {
          if { $name eq $layer_name && $rect eq [lindex $edit 1] } {
            set rect [lindex $edit 2]
            incr changed
          }
        }
        lappend boxes [list [$box getTechLayer] {*}$rect]
      }
      if { $changed } {
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
          odb::dbBox_create $bpin {*}$box
        }
        $bpin setPlacementStatus $status
      }
    }
  }

  # result against the reference and the start
  set pin_boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] eq $layer_name } {
          lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if { [lsort $pin_boxes] ne [lsort $targets] } {
    utl::error ECO 107 "$pin pin shapes on $layer_name are not the reference's"
  }
  set outline {}
  foreach target $targets {
    set extent $target
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set boxes [expr { [$sbox isVia] ? [via_boxes $sbox $layer_name] :
          [$sbox getTechLayer] eq $layer ? [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]] : {} }]
        foreach box $boxes {
          if { [overlaps $box $target] && ![inside $box $target] } {
            utl::error ECO 108 "$pin shape [rect_text $box] on $layer_name reaches past the reference's [rect_text $target]"
          }
        }
      }
    }
  }
  set after [net_shapes $net]
  set gone {}
  foreach shape $before {
    if { $shape ni $after } {
      lappend gone $shape
    }
  }
  set added {}
  foreach shape $after {
    if { $shape ni $before } {
      lappend added $shape
    }
  }
  foreach shape [concat $gone $added] {
    if { [lindex $shape 0] ni [list $layer_name via] } {
      utl::error ECO 109 "$pin shape [lindex $shape 0] [rect_text [lrange $shape 1 4]] changed"
    }
  }
  utl::info ECO 111 [format "%s: %d straps on %s, %d lengthened, %d shortened, %d vias to %s removed (%d %s cuts), %d of their %s enclosures outside the %s that stays; %d shapes removed, %d added" \
    $pin [llength $straps] $layer_name $lengthened $shortened [llength $removed] $below_name $cuts $cut_name $uncovered $below_name $below_name [llength $gone] [llength $added]]
  incr total_straps [llength $edits]
  incr total_vias [llength $removed]
  incr total_uncovered $uncovered
}

write_db $::env(SUPPLY_ECO_DB)
puts "supply eco: $total_straps straps changed, $total_vias vias removed, $total_uncovered $below_name enclosures uncovered"
puts "supply eco DONE"
