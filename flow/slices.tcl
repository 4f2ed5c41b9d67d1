set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# lane pipeline registers by bus and stage
set sides [dict create]
set handle [open [file join [file dirname [info script]] slice_registers.txt]]
foreach line [split [read $handle] "\n"] {
  if { [string trim $line] eq "" || [string index $line 0] eq "#" } {
    continue
  }
  lassign $line bus stage name first_pin bits
  if { ![dict exists $sides $bus $stage] } {
    dict set sides $bus $stage {}
  }
  dict set sides $bus $stage [linsert [dict get $sides $bus $stage] end [list $name $first_pin $bits]]
}
close $handle

# logic between a stage and the one below it sets the gap between them
# Each entry names the stage whose input cone is measured, the stage where the cone stops,
# and the register stages that the cone may cross on the way.
set gap_cones {
  s_axis_tdata {1 {1 0 2}}
  m_axis_tdata {1 {0 1 0} 2 {1 2 5}}
}
set gap_density 0.6

# rows kept free along the south edge for the port buffers
set edge_rows 4

# names as synthesis writes them, hierarchy joined by '.' and the bit in brackets
proc plain_register_name { name } {
  set name [string map {\\ "" / .} $name]
  if { [regexp {^(.+?)(?:_reg)?(?:\[([0-9]+)\]|_([0-9]+)_)(?:\$.*)?$} $name -> base bit1 bit2] } {
    return "$base\[[expr { $bit1 eq {} ? $bit2 : $bit1 }]\]"
  }
  return $name
}

set flops [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    dict set flops [plain_register_name [$inst getName]] $inst
  }
}

proc stage_flops { registers } {
  upvar flops flops missing missing
  set insts {}
  foreach register $registers {
    lassign $register name first_pin bits
    for { set bit 0 } { $bit < $bits } { incr bit } {
      if { [dict exists $flops "$name\[$bit\]"] } {
        lappend insts [dict get $flops "$name\[$bit\]"]
      } else {
        lappend missing "$name\[$bit\]"
      }
    }
  }
  return $insts
}

# cell area in the input cone of the sinks, up to the stop registers
proc cone_area { sinks stops depth } {
  set seen [dict create]
  foreach inst [concat $sinks $stops] {
    dict set seen $inst 1
  }
  set area 0.0
  set level $sinks
  for { set crossed 0 } { $crossed <= $depth && [llength $level] > 0 } { incr crossed } {
    set queue $level
    set level {}
    while { [llength $queue] > 0 } {
      set inst [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK" || [$iterm getNet] eq "NULL" } {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          if { ![$driver isOutputSignal] } {
            continue
          }
          set source [$driver getInst]
          set master [$source getMaster]
          if { [dict exists $seen $source] || [$master getType] eq "BLOCK" } {
            continue
          }
          dict set seen $source 1
          set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] \
            * [ord::dbu_to_microns [$master getHeight]] }]
          if { [regexp {^(SDF|DFF|ICG)} [$master getName]] } {
            lappend level $source
          } else {
            lappend queue $source
          }
        }
      }
    }
  }
  return $area
}

# rows by height, each with its free segments
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] $row
}
set row_heights [lsort -integer [dict keys $rows]]
set row_height [expr { [lindex $row_heights 1] - [lindex $row_heights 0] }]
set site_width [[[lindex [dict get $rows [lindex $row_heights 0]] 0] getSite] getWidth]

set taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    continue
  }
  set box [$inst getBBox]
  foreach y $row_heights {
    if { $y >= [$box yMin] && $y < [$box yMax] } {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

proc free_at { y x0 x1 } {
  upvar rows rows taken taken
  set inside 0
  foreach row [dict get $rows $y] {
    set box [$row getBBox]
    if { $x0 >= [$box xMin] && $x1 <= [$box xMax] } {
      set inside 1
    }
  }
  if { !$inside } {
    return 0
  }
  if { [dict exists $taken $y] } {
    foreach span [dict get $taken $y] {
      if { $x0 < [lindex $span 1] && $x1 > [lindex $span 0] } {
        return 0
      }
    }
  }
  return 1
}

set missing {}
set placed 0

dict for {bus stages} $sides {
  set stages [lmap stage [lsort -integer [dict keys $stages]] { dict get $stages $stage }]
  set pin_x [dict create]
  set count 0
  while { [set bterm [$block findBTerm "$bus\[$count\]"]] ne "NULL" } {
    set box [$bterm getBBox]
    dict set pin_x $count [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 501 "no pins $bus\[n\]"
  }
  set pitch [expr { double([dict get $pin_x [expr { $count - 1 }]] - [dict get $pin_x 0]) / ($count - 1) }]
  set side_width [expr { $pitch * $count / $dbu }]

  set base_row $edge_rows
  set stage_index 0
  foreach stage $stages {
    # gap for the logic below this stage
    set gap_area 0.0
    if { [dict exists $gap_cones $bus $stage_index] } {
      lassign [dict get $gap_cones $bus $stage_index] sink_stage stop_stage depth
      set gap_area [cone_area [stage_flops [lindex $stages $sink_stage]] \
        [stage_flops [lindex $stages $stop_stage]] $depth]
    }
    set gap_rows [expr { int(ceil($gap_area / $gap_density / $side_width / [ord::dbu_to_microns $row_height])) }]
    set gap_rows [expr { $gap_rows + $gap_rows % 2 }]
    incr base_row $gap_rows
    if { $base_row + 4 > [llength $row_heights] } {
      utl::error FLW 503 "stage $stage_index of $bus does not fit below the core's top"
    }

    foreach register $stage {
      lassign $register name pin_first width
      for { set bit 0 } { $bit < $width } { incr bit } {
        set key "$name\[$bit\]"
        if { ![dict exists $flops $key] } {
          lappend missing $key
          continue
        }
        set inst [dict get $flops $key]
        set pin [expr { $pin_first + $bit }]
        set center [dict get $pin_x $pin]
        set inst_width [[$inst getMaster] getWidth]

        # alternate bits on alternate rows, the stage's other rows where a tap is in the way
        set done 0
        set parity [expr { $pin % 2 }]
        foreach row_offset [list $parity [expr { 2 + $parity }] [expr { 3 - $parity }] [expr { 1 - $parity }]] {
          set y [lindex $row_heights [expr { $base_row + $row_offset }]]
          set row [lindex [dict get $rows $y] 0]
          set origin [[$row getBBox] xMin]
          set x [expr { $origin + round(($center - $inst_width / 2.0 - $origin) / double($site_width)) * $site_width }]
          foreach step {0 1 -1 2 -2 3 -3} {
            set x0 [expr { $x + $step * $site_width }]
            set x1 [expr { $x0 + $inst_width }]
            if { abs(($x0 + $x1) / 2.0 - $center) > $pitch / 2.0 } {
              continue
            }
            if { [free_at $y $x0 $x1] } {
              $inst setOrient [$row getOrient]
              $inst setLocation $x0 $y
              $inst setPlacementStatus FIRM
              dict lappend taken $y [list $x0 $x1]
              set done 1
              incr placed
              break
            }
          }
          if { $done } {
            break
          }
        }
        if { !$done } {
          utl::error FLW 504 "no room for $key above $bus\[$pin\]"
        }
      }
    }
    utl::info FLW 505 [format "%s stage %d: rows %d to %d (y %.2f um), below it %d rows for %.0f um2 of logic" \
      $bus $stage_index $base_row [expr { $base_row + 3 }] \
      [ord::dbu_to_microns [lindex $row_heights $base_row]] $gap_rows $gap_area]
    incr base_row 4
    incr stage_index
  }
}

set missing [lsort -unique $missing]
if { [llength $missing] > 0 } {
  utl::error FLW 506 "[llength $missing] slice registers not in the netlist, such as [lrange $missing 0 5]"
}
utl::info FLW 507 "$placed slice registers placed and fixed"
