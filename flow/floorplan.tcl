set db [ord::get_db]
set block [ord::get_db_block]

set target_utilization 0.53
set aspect_ratio 1.5
set row_height 0.27

# the platform's tap script puts a tap every 25 um and one at each row end
set tap_distance 25.0
set tap_area [expr { 0.108 * $row_height }]

# the y margin is 8 rows, and the x margin keeps the die at 3:2 as well
set margin_y [expr { 8 * $row_height }]
set margin_x [expr { $margin_y * $aspect_ratio }]

# cell and macro area, with each flop that the scan step swaps counted as its twin
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] \
    * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set twin_name [regsub {^DFFHQN} [$master getName] SDFH]
  if { $twin_name ne [$master getName] \
      && ![regexp {^\\?u_reset_sync[./]} [$inst getName]] } {
    set twin [$db findMaster $twin_name]
    if { $twin eq "NULL" } {
      utl::error FLW 201 "no scan twin $twin_name for [$inst getName]"
    }
    set area [expr { [ord::dbu_to_microns [$twin getWidth]] \
      * [ord::dbu_to_microns [$twin getHeight]] }]
    incr flop_count
  }
  set cell_area [expr { $cell_area + $area }]
}

# taps depend on the outline, so settle both together
# An even number of rows keeps the width, at 3:2, on the 0.054 um site grid.
set tap_total 0.0
for { set pass 0 } { $pass < 4 } { incr pass } {
  set core_target [expr { ($cell_area + $tap_total + $macro_area) / $target_utilization }]
  set height [expr { sqrt($core_target / $aspect_ratio) }]
  set height [expr { round($height / (2 * $row_height)) * 2 * $row_height }]
  set width [expr { $height * $aspect_ratio }]
  set rows [expr { round($height / $row_height) }]
  set taps_per_row [expr { 2 + int($width / $tap_distance) }]
  set tap_total [expr { $rows * $taps_per_row * $tap_area }]
}
set utilization [expr { ($cell_area + $tap_total + $macro_area) / ($width * $height) }]

utl::info FLW 202 [format "cells %.1f um2 (%d flops as scan flops), taps %.1f um2, macros %.1f um2" \
  $cell_area $flop_count $tap_total $macro_area]
utl::info FLW 203 [format "core %.3f x %.3f um, %d rows, utilization %.2f%%" \
  $width $height $rows [expr { 100 * $utilization }]]

set core_box [list $margin_x $margin_y [expr { $margin_x + $width }] [expr { $margin_y + $height }]]
set die_box [list 0 0 [expr { 2 * $margin_x + $width }] [expr { 2 * $margin_y + $height }]]
set core_box [lmap value $core_box { format %.3f $value }]
set die_box [lmap value $die_box { format %.3f $value }]

# a frozen outline is kept, and the netlist's figure only reported against it
if { [info exists ::env(CORE_AREA)] && $::env(CORE_AREA) ne "" } {
  lassign $::env(CORE_AREA) x0 y0 x1 y1
  set frozen_area [expr { ($x1 - $x0) * ($y1 - $y0) }]
  utl::info FLW 204 [format "frozen core %s gives utilization %.2f%%" $::env(CORE_AREA) \
    [expr { 100 * ($cell_area + $tap_total + $macro_area) / $frozen_area }]]
} else {
  set ::env(CORE_AREA) $core_box
  set ::env(DIE_AREA) $die_box
  utl::info FLW 205 "core area $core_box, die area $die_box"
}
