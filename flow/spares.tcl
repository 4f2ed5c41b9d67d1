# Spare-cell clusters, placed and fixed before global placement (specification, section Spare
# cells). Each cluster holds the same cells in the same arrangement; every spare input is tied
# to the cluster's tie-low cell, and every spare output is left open. The clusters
# sit on a lattice whose spacing follows from the largest distance that the specification
# allows from a register to the nearest spare of each kind, closer near the datapath slices
# and the tracking loop. Places are found by querying the rows for free room, outside the
# slice registers' rows, the SRAMs' keep-outs and the pin-access bands along the south and
# west edges. Wherever the lattice leaves a point of the rows farther than the allowed
# distance, a cluster is added at the nearest free room, until no such point is left.

namespace eval spares {
  # cluster rows, bottom first: instance kind, master and tied inputs of each cell. Every
  # input of every spare is tied to the cluster's tie-low cell.
  variable recipe {
    {
      {sdfh_0 SDFHx1_ASAP7_75t_L tied} {sdfh_1 SDFHx1_ASAP7_75t_L tied} {tie_0 TIELOx1_ASAP7_75t_L tie}
      {inv_0 INVx2_ASAP7_75t_L tied}
    }
    {
      {icg_0 ICGx1_ASAP7_75t_L tied} {nand2_0 NAND2x2_ASAP7_75t_L tied} {nor2_0 NOR2x2_ASAP7_75t_L tied}
      {aoi21_0 AOI21x1_ASAP7_75t_L tied} {inv_1 INVx2_ASAP7_75t_L tied} {inv_2 INVx2_ASAP7_75t_L tied}
      {inv_3 INVx2_ASAP7_75t_L tied}
    }
    {
      {oai21_0 OAI21x1_ASAP7_75t_L tied} {xor2_0 XOR2x2_ASAP7_75t_L tied} {xnor2_0 XNOR2x2_ASAP7_75t_L tied}
      {ao22_0 AO22x2_ASAP7_75t_L tied} {ao22_1 AO22x2_ASAP7_75t_L tied} {buf_0 BUFx4_ASAP7_75t_L tied}
    }
  }

  # largest Manhattan distance from a register to the nearest spare of each kind, in um: near
  # the datapath slices and the tracking loop, and elsewhere
  variable reach_near 11.0
  variable reach_far 15.0
  # the near zone reaches this far above the highest slice register row
  variable near_margin 4.0
  # pin access: the rows below the first slice row along the south edge, and this band along
  # the west edge
  variable west_band 1.0
  # room kept around each SRAM, beyond its keep-out of 1.08 x 0.54 um, whose rows the
  # floorplan has already cut
  variable macro_margin 2.0
  # the lattice's radius is this much shorter than the allowed distance less the cells' reach,
  # since a cluster's free room can lie a little off its lattice point
  variable room_slack 0.5
  # the points of the rows that the coverage is judged on
  variable sample_step 1.0
}

proc spares::um { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc spares::microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# free spans of each row, after the placed cells and the keep-out boxes
proc spares::free_rows { keep_outs {with_cells 1} } {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set boxes $keep_outs
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] in {NONE UNPLACED} || !$with_cells } {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set free [dict create]
  dict for {y spans} $rows {
    set cuts {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { $y0 < $y + $height && $y1 > $y } {
        lappend cuts [list $x0 $x1]
      }
    }
    set result {}
    foreach span $spans {
      lassign $span start end orient
      set pieces [list [list $start $end]]
      foreach cut $cuts {
        lassign $cut c0 c1
        set next {}
        foreach piece $pieces {
          lassign $piece p0 p1
          if { $c1 <= $p0 || $c0 >= $p1 } {
            lappend next $piece
            continue
          }
          if { $c0 > $p0 } {
            lappend next [list $p0 $c0]
          }
          if { $c1 < $p1 } {
            lappend next [list $c1 $p1]
          }
        }
        set pieces $next
      }
      foreach piece $pieces {
        lappend result [list {*}$piece $orient]
      }
    }
    dict set free $y $result
  }
  return $free
}

# keep-out boxes: the slice registers' rows over each stage's width, the SRAMs with their
# keep-out and margin, and the pin-access bands
proc spares::keep_outs { } {
  variable west_band
  variable macro_margin
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}

  # slice registers are fixed by the slice script (FIRM, written as FIXED); group them by row band
  set bands [dict create]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "FIRM" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend bands [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set slice_rows {}
  foreach y [lsort -integer [dict keys $bands]] {
    set x0 [$core xMax]
    set x1 [$core xMin]
    set y1 $y
    foreach entry [dict get $bands $y] {
      set x0 [expr { min($x0, [lindex $entry 0]) }]
      set x1 [expr { max($x1, [lindex $entry 1]) }]
      set y1 [expr { max($y1, [lindex $entry 2]) }]
    }
    lappend boxes [list $x0 $y $x1 $y1]
    lappend slice_rows $y $y1
  }
  if { [llength $slice_rows] == 0 } {
    utl::error FLW 801 "no slice registers are fixed, so the spare clusters cannot keep out of their rows"
  }
  set slice_bottom [tcl::mathfunc::min {*}$slice_rows]
  set slice_top [tcl::mathfunc::max {*}$slice_rows]

  # pin access: south below the first slice row, west along the edge
  lappend boxes [list [$core xMin] [$core yMin] [$core xMax] $slice_bottom]
  lappend boxes [list [$core xMin] [$core yMin] [expr { [$core xMin] + [um $west_band] }] [$core yMax]]

  # SRAMs: the floorplan has already cut the rows of their keep-outs; a margin beyond the
  # macro's edge, wider than those keep-outs, keeps the clusters off the rows that face them
  set margin [um $macro_margin]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend boxes [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  }
  return [list $boxes $slice_bottom $slice_top $macro_boxes]
}

# the cells' offsets from the cluster's lower-left corner, and the cluster's size
proc spares::arrangement { } {
  variable recipe
  set db [ord::get_db]
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set cells {}
  set width 0
  set row 0
  foreach cluster_row $recipe {
    set x 0
    foreach cell $cluster_row {
      lassign $cell kind master_name tie
      set master [$db findMaster $master_name]
      if { $master eq "NULL" } {
        utl::error FLW 802 "no master $master_name"
      }
      lappend cells [list $kind $master $tie $x $row]
      incr x [$master getWidth]
    }
    set width [expr { max($width, $x) }]
    incr row
  }
  return [list $cells $width [llength $recipe] $height]
}

# largest distance from the cluster's centre to the centre of any of its cells
proc spares::cell_reach { arrangement } {
  lassign $arrangement cells width rows height
  set reach 0
  foreach cell $cells {
    lassign $cell kind master tie x row
    set dx [expr { abs($x + [$master getWidth] / 2.0 - $width / 2.0) }]
    set dy [expr { abs(($row + 0.5) * $height - $rows * $height / 2.0) }]
    set reach [expr { max($reach, $dx + $dy) }]
  }
  return $reach
}

# lower-left corner of the free room for a cluster nearest to a point, as {x y cost}, or {}
proc spares::nearest_room { free arrangement px py } {
  lassign $arrangement cells width rows height
  set best {}
  set ys [lsort -integer [dict keys $free]]
  set first_row [lindex [[ord::get_db_block] getRows] 0]
  set site [[$first_row getSite] getWidth]
  set origin [[$first_row getBBox] xMin]
  for { set index 0 } { $index + $rows <= [llength $ys] } { incr index } {
    set y [lindex $ys $index]
    # the cluster's rows must be adjacent
    if { [lindex $ys [expr { $index + $rows - 1 }]] - $y != ($rows - 1) * $height } {
      continue
    }
    set cy [expr { $y + $rows * $height / 2.0 }]
    set dy [expr { abs($cy - $py) }]
    if { $best ne {} && $dy >= [lindex $best 2] } {
      continue
    }
    # spans free in every row of the cluster
    set spans [lmap span [dict get $free $y] { lrange $span 0 1 }]
    for { set r 1 } { $r < $rows } { incr r } {
      set other [dict get $free [lindex $ys [expr { $index + $r }]]]
      set next {}
      foreach a $spans {
        foreach b $other {
          set s0 [expr { max([lindex $a 0], [lindex $b 0]) }]
          set s1 [expr { min([lindex $a 1], [lindex $b 1]) }]
          if { $s1 > $s0 } {
            lappend next [list $s0 $s1]
          }
        }
      }
      set spans $next
    }
    foreach span $spans {
      lassign $span s0 s1
      # on the sites of the rows, which all start on the core's west edge grid
      set lo [expr { $origin + int(ceil(double($s0 - $origin) / $site)) * $site }]
      set hi [expr { $origin + int(floor(double($s1 - $width - $origin) / $site)) * $site }]
      if { $hi < $lo } {
        continue
      }
      set x [expr { $origin + round(($px - $width / 2.0 - $origin) / double($site)) * $site }]
      set x [expr { max($lo, min($hi, $x)) }]
      set cost [expr { abs($x + $width / 2.0 - $px) + $dy }]
      if { $best eq {} || $cost < [lindex $best 2] } {
        set best [list $x $y $cost]
      }
    }
  }
  return $best
}

# the rows' free room, less a placed cluster
proc spares::take { free_name x y arrangement } {
  upvar $free_name free
  lassign $arrangement cells width rows height
  set ys [lsort -integer [dict keys $free]]
  set index [lsearch -exact $ys $y]
  for { set r 0 } { $r < $rows } { incr r } {
    set row_y [lindex $ys [expr { $index + $r }]]
    set next {}
    foreach span [dict get $free $row_y] {
      lassign $span s0 s1 orient
      if { $x + $width <= $s0 || $x >= $s1 } {
        lappend next $span
        continue
      }
      if { $x > $s0 } {
        lappend next [list $s0 $x $orient]
      }
      if { $x + $width < $s1 } {
        lappend next [list [expr { $x + $width }] $s1 $orient]
      }
    }
    dict set free $row_y $next
  }
}

proc spares::orient_at { rows_orient y } {
  return [dict get $rows_orient $y]
}

# builds one cluster: its cells, fixed, and its two tie nets
proc spares::build { index x y arrangement rows_orient } {
  lassign $arrangement cells width rows height
  set block [ord::get_db_block]
  set name [format "spare_%02d" $index]
  set inputs {}
  set ys [lsort -integer [dict keys $rows_orient]]
  set base [lsearch -exact $ys $y]
  foreach cell $cells {
    lassign $cell kind master tie dx row
    set inst [odb::dbInst_create $block $master "${name}_$kind"]
    set row_y [lindex $ys [expr { $base + $row }]]
    $inst setOrient [dict get $rows_orient $row_y]
    $inst setLocation [expr { $x + $dx }] $row_y
    $inst setPlacementStatus FIRM
    if { $tie eq "tie" } {
      set tie_net [odb::dbNet_create $block "${name}_${kind}_net"]
      [$inst findITerm L] connect $tie_net
    } else {
      lappend inputs $inst
    }
  }
  foreach inst $inputs {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $tie_net
      }
    }
  }
  # Repair may neither remove, resize nor buffer a spare gate or tie, nor split a tie net.
  # The tree builder stops on a flop that may not be touched, so the sequential cells are
  # only fixed in place, with their clock from a tie.
  foreach cell $cells {
    set inst [$block findInst "${name}_[lindex $cell 0]"]
    if { ![regexp {^(SDF|ICG)} [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  return $name
}

# clusters on the lattice of the given phase, then added at the farthest uncovered point
# until every point lies within its zone's distance, then the redundant ones dropped
proc spares::cover { free points arrangement cell_reach near_top slice_bottom phase_x phase_y } {
  variable room_slack
  variable reach_near
  variable reach_far
  variable west_band
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign $arrangement cells width rows height

  # lattice: diamonds of the allowed radius, less the cells' reach within the cluster, tile
  # the plane with centres 2r apart along a row and rows r apart, every other row offset by r.
  # Rows step by the near zone's radius up to its top and by the far zone's above it.
  set centres {}
  set row 0
  set reach [expr { $reach_near - [microns $cell_reach] - $room_slack }]
  set cy [expr { [$core yMin] + [um [expr { $reach * $phase_y / 4.0 }]] }]
  while { $cy <= [$core yMax] } {
    set reach [expr { ($cy < $near_top ? $reach_near : $reach_far) - [microns $cell_reach] - $room_slack }]
    set r [um $reach]
    set offset [expr { ($row % 2) * $r + [um [expr { $reach * $phase_x / 2.0 }]] - 2 * $r }]
    for { set cx [expr { [$core xMin] + $offset }] } { $cx < [$core xMax] + $r } { incr cx [expr { 2 * $r }] } {
      if { $cx >= [$core xMin] } {
        lappend centres [list [expr { min($cx, [$core xMax]) }] $cy]
      }
    }
    incr cy $r
    incr row
  }

  set placed {}
  foreach centre $centres {
    lassign $centre px py
    set room [nearest_room $free $arrangement $px $py]
    if { $room eq {} } {
      continue
    }
    lassign $room x y cost
    set cx [expr { $x + $width / 2.0 }]
    set cy [expr { $y + $rows * $height / 2.0 }]
    # a lattice point whose nearest room lies close to a cluster already placed adds nothing
    set near_one 0
    foreach other $placed {
      if { abs([lindex $other 0] - $cx) + abs([lindex $other 1] - $cy) < [um 4.0] } {
        set near_one 1
      }
    }
    if { $near_one } {
      continue
    }
    take free $x $y $arrangement
    lappend placed [list $cx $cy $x $y]
  }
  set lattice_count [llength $placed]

  # coverage: add a cluster at the farthest uncovered point until none is left
  set added 0
  while { 1 } {
    set worst {}
    foreach point $points {
      lassign $point px py limit
      set distance inf
      foreach other $placed {
        set d [expr { abs([lindex $other 0] - $px) + abs([lindex $other 1] - $py) + $cell_reach }]
        if { $d < $distance } {
          set distance $d
        }
      }
      if { $distance > $limit && ($worst eq {} || $distance - $limit > [lindex $worst 2]) } {
        set worst [list $px $py [expr { $distance - $limit }] $limit]
      }
    }
    if { $worst eq {} } {
      break
    }
    # of the rooms from which the cluster reaches the farthest point, the one that covers the
    # most points that no cluster covers yet
    lassign $worst wx wy over
    set limit [expr { int([lindex $worst 3] - $cell_reach) }]
    set uncovered {}
    foreach point $points {
      lassign $point px py plimit
      set covered 0
      foreach other $placed {
        if { abs([lindex $other 0] - $px) + abs([lindex $other 1] - $py) + $cell_reach <= $plimit } {
          set covered 1
          break
        }
      }
      if { !$covered } {
        lappend uncovered $point
      }
    }
    set room {}
    set best_gain -1
    set step [um 1.0]
    for { set dx [expr { -$limit }] } { $dx <= $limit } { incr dx $step } {
      set span [expr { $limit - abs($dx) }]
      for { set dy [expr { -$span }] } { $dy <= $span } { incr dy $step } {
        set candidate [nearest_room $free $arrangement [expr { $wx + $dx }] [expr { $wy + $dy }]]
        if { $candidate eq {} } {
          continue
        }
        lassign $candidate cx0 cy0
        set cx [expr { $cx0 + $width / 2.0 }]
        set cy [expr { $cy0 + $rows * $height / 2.0 }]
        if { abs($cx - $wx) + abs($cy - $wy) + $cell_reach > [lindex $worst 3] } {
          continue
        }
        set gain 0
        foreach point $uncovered {
          lassign $point px py plimit
          if { abs($cx - $px) + abs($cy - $py) + $cell_reach <= $plimit } {
            incr gain
          }
        }
        if { $gain > $best_gain } {
          set best_gain $gain
          set room $candidate
        }
      }
    }
    if { $room eq {} } {
      set room [nearest_room $free $arrangement $wx $wy]
    }
    if { $room eq {} } {
      utl::error FLW 803 "no room for a spare cluster near ([microns $wx], [microns $wy])"
    }
    lassign $room x y cost
    take free $x $y $arrangement
    lappend placed [list [expr { $x + $width / 2.0 }] [expr { $y + $rows * $height / 2.0 }] $x $y]
    incr added
  }

  # clusters that the others make redundant are dropped, last placed first
  set pruned 0
  for { set index [expr { [llength $placed] - 1 }] } { $index >= 0 } { incr index -1 } {
    set others [lreplace $placed $index $index]
    set needed 0
    foreach point $points {
      lassign $point px py limit
      set covered 0
      foreach other $others {
        if { abs([lindex $other 0] - $px) + abs([lindex $other 1] - $py) + $cell_reach <= $limit } {
          set covered 1
          break
        }
      }
      if { !$covered } {
        set needed 1
        break
      }
    }
    if { !$needed } {
      set placed $others
      incr pruned
    }
  }
  return [list $placed $lattice_count $added $pruned $free]
}

proc spares::place { } {
  variable reach_near
  variable reach_far
  variable near_margin
  variable sample_step
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  variable west_band
  lassign [keep_outs] boxes slice_bottom slice_top macro_boxes
  set near_top [expr { $slice_top + [um $near_margin] }]
  set free [free_rows $boxes]
  # a register can stand in any row outside the SRAMs and the SRAM channels' blockages
  set register_rows [free_rows $macro_boxes 0]
  set rows_orient [dict create]
  foreach row [$block getRows] {
    dict set rows_orient [[$row getBBox] yMin] [$row getOrient]
  }
  set arrangement [arrangement]
  lassign $arrangement cells width rows height
  set cell_reach [cell_reach $arrangement]

  # the points on which coverage is judged: every row, every sample step along the spans where
  # a register can stand
  set points {}
  set step [um $sample_step]
  foreach y [lsort -integer [dict keys $register_rows]] {
    foreach span [dict get $register_rows $y] {
      lassign $span s0 s1
      for { set x [expr { $s0 + $step / 2 }] } { $x < $s1 } { incr x $step } {
        set limit [expr { $y < $near_top ? $reach_near : $reach_far }]
        lappend points [list $x [expr { $y + $height / 2 }] [um [expr { $limit }]]]
      }
    }
  }

  # the lattice's phase, in steps of a quarter of its spacing along both axes, is the one
  # that needs the fewest clusters
  set best {}
  foreach phase_x {0 1 2 3} {
    foreach phase_y {0 1 2 3} {
      set trial [cover $free $points $arrangement $cell_reach $near_top $slice_bottom $phase_x $phase_y]
      if { $best eq {} || [llength [lindex $trial 0]] < [llength [lindex $best 0]] } {
        set best $trial
      }
    }
  }
  lassign $best placed lattice_count added pruned free

  # largest distance from a point of the rows to the nearest cluster's farthest cell, by zone
  set farthest [dict create near 0 far 0]
  foreach point $points {
    lassign $point px py limit
    set distance inf
    foreach other $placed {
      set d [expr { abs([lindex $other 0] - $px) + abs([lindex $other 1] - $py) + $cell_reach }]
      if { $d < $distance } {
        set distance $d
      }
    }
    set zone [expr { $py < $near_top ? "near" : "far" }]
    dict set farthest $zone [expr { max([dict get $farthest $zone], $distance) }]
  }

  # clusters numbered from the south-west, row by row
  set placed [lsort -command spares::by_place $placed]
  set index 0
  foreach cluster $placed {
    lassign $cluster cx cy x y
    build $index $x $y $arrangement $rows_orient
    incr index
  }
  global_connect

  set cell_count [expr { [llength $placed] * [llength $cells] }]
  utl::info FLW 805 [format "spare cells: %d clusters of %d cells (%d from the lattice, %d added for coverage, %d dropped as redundant), %d cells, %.2f x %.2f um each" \
    [llength $placed] [llength $cells] $lattice_count $added $pruned \
    $cell_count [microns $width] [microns [expr { $rows * $height }]]]
  utl::info FLW 807 [format "spare cells: cells reach %.2f um from their cluster's centre" [microns $cell_reach]]
  utl::info FLW 806 [format "spare cells: near zone below y = %.2f um; largest distance from a point of the rows to the farthest cell of the nearest cluster %.2f um there (allowed %.1f) and %.2f um elsewhere (allowed %.1f)" \
    [microns $near_top] [microns [dict get $farthest near]] $reach_near [microns [dict get $farthest far]] $reach_far]
}

proc spares::by_place { a b } {
  set ya [lindex $a 3]
  set yb [lindex $b 3]
  if { $ya != $yb } {
    return [expr { $ya < $yb ? -1 : 1 }]
  }
  return [expr { [lindex $a 2] < [lindex $b 2] ? -1 : [lindex $a 2] > [lindex $b 2] ? 1 : 0 }]
}

spares::place
