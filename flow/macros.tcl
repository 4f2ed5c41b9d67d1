set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

# the ring buffer's banks, in bank order
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    if { ![regexp {u_sram_([0-9]+)} [$inst getName] -> bank] } {
      utl::error FLW 301 "cannot tell the bank of [$inst getName]"
    }
    lappend srams [list $bank $inst]
  }
}
set srams [lmap entry [lsort -integer -index 0 $srams] { lindex $entry 1 }]
if { [llength $srams] != 4 } {
  utl::error FLW 302 "expected four SRAMs, found [llength $srams]"
}

set master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]

# the signal pin lowest on the pin edge, which sets the row's height on the M4 tracks
set first_pin ""
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] ne "SIGNAL" } { continue }
  set box [[lindex [$mterm getMPins] 0] getBBox]
  if { $first_pin eq "" || [$box yMin] < [$first_box yMin] } {
    set first_pin [$mterm getName]
    set first_box $box
  }
}

# channel between facing pin edges
# Its width is a whole number of strap pitches, so that the M9 straps, whose pitch divides
# the macro width, cross every macro at the same place and reach its M4 supply pins.
set row_halo_x $::env(MACRO_ROWS_HALO_X)
set min_channel_row 14.0
set channel [expr { ceil(($min_channel_row + 2 * $row_halo_x) / $sram_width) * $sram_width }]

# mirrored pairs, pins facing each channel, backs of banks 1 and 2 abutting
# SRAM_COLUMNS, where a part sets it, gives the banks' x in bank order instead of a centred row.
set core_center [expr { ([ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [$core xMax]]) / 2 }]
if { [info exists ::env(SRAM_COLUMNS)] && $::env(SRAM_COLUMNS) ne "" } {
  set columns $::env(SRAM_COLUMNS)
  if { [llength $columns] != 4 } {
    utl::error FLW 307 "SRAM_COLUMNS gives [llength $columns] columns, not four"
  }
  set x0 [lindex $columns 0]
  set offsets [lmap column $columns { expr { $column - $x0 } }]
  set channel [expr { [lindex $offsets 1] - $sram_width }]
  if { abs([lindex $offsets 2] - [lindex $offsets 1] - $sram_width) > 0.0005 \
      || abs([lindex $offsets 3] - [lindex $offsets 2] - $sram_width - $channel) > 0.0005 } {
    utl::error FLW 308 "SRAM_COLUMNS $columns do not give two equal channels and abutting banks 1 and 2"
  }
} else {
  set x0 [expr { round(($core_center - (4 * $sram_width + 2 * $channel) / 2) / 0.054) * 0.054 }]
  set offsets [list 0 [expr { $sram_width + $channel }] \
    [expr { 2 * $sram_width + $channel }] [expr { 3 * $sram_width + 2 * $channel }]]
}
set group_width [expr { 4 * $sram_width + 2 * $channel }]
utl::info FLW 303 [format "channel %.3f um, rows in it %.2f um long" \
  $channel [expr { $channel - 2 * $row_halo_x }]]
set orientations {MY R0 MY R0}

# hold buffers at the pins, each taken as a BUFx2 of 0.27 x 0.27 um
set input_pins 0
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" } {
    incr input_pins
  }
}
set hold_area [expr { 2 * 5 * $input_pins * 0.27 * 0.27 }]
set channel_area [expr { ($channel - 2 * $row_halo_x) * $sram_height }]
utl::info FLW 304 [format "five hold buffers for each of 2 x %d inputs take %.0f of %.0f um2 in a channel" \
  $input_pins $hold_area $channel_area]

# a row beside an outer macro must be long enough for its taps, or absent
foreach side_row [list [expr { $x0 - [ord::dbu_to_microns [$core xMin]] - $row_halo_x }] \
    [expr { [ord::dbu_to_microns [$core xMax]] - $x0 - $group_width - $row_halo_x }]] {
  if { $side_row < -2 * $row_halo_x } {
    utl::error FLW 310 [format "the macro row leaves the core by %.2f um" [expr { -$side_row - $row_halo_x }]]
  }
  if { $side_row > 0 && $side_row < $min_channel_row } {
    utl::warn FLW 306 [format "rows beside the outer macros are only %.2f um long" $side_row]
  }
}

# flush with the north edge, with the pins on M4 tracks
set pin_offset [expr { ([$first_box yMin] + [$first_box yMax]) / 2 }]
set tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set track_origin [lindex $tracks 0]
set track_step [expr { [lindex $tracks 1] - $track_origin }]
set top [expr { [$core yMax] - [$master getHeight] + $pin_offset }]
set y [expr { $track_origin + int(floor(($top - $track_origin) / double($track_step))) * $track_step \
  - $pin_offset }]
set y [ord::dbu_to_microns $y]

foreach inst $srams offset $offsets orientation $orientations {
  set x [format %.3f [expr { $x0 + $offset }]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 305 [format "%s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# keep access vias off the inner side of the pin column
# The macro's M4 supply rects begin 0.048 um inside the pin edge, level with some pins, and a
# via from an M5 track more than 0.001 um inside the edge brings its M4 enclosure within
# 0.024 um of them. With the M5 spacing, an obstruction from 0.037 um inside the edge takes
# exactly those tracks away.
set m5 [$tech findLayer M5]
foreach inst $srams {
  set box [$inst getBBox]
  set pin_box [[$inst findITerm $first_pin] getBBox]
  if { [$pin_box xMin] == [$box xMin] } {
    set west [expr { [$box xMin] + [ord::microns_to_dbu 0.037] }]
    set east [expr { [$box xMin] + [ord::microns_to_dbu 0.1] }]
  } else {
    set west [expr { [$box xMax] - [ord::microns_to_dbu 0.1] }]
    set east [expr { [$box xMax] - [ord::microns_to_dbu 0.037] }]
  }
  odb::dbObstruction_create $block $m5 $west [$box yMin] $east [$box yMax]
}

# keep logic out of the channels, but let repair put its buffers there
foreach left {0 2} {
  set west_box [[lindex $srams $left] getBBox]
  set east_box [[lindex $srams [expr { $left + 1 }]] getBBox]
  create_blockage -soft -region [list [ord::dbu_to_microns [$west_box xMax]] \
    [ord::dbu_to_microns [$west_box yMin]] [ord::dbu_to_microns [$east_box xMin]] \
    [ord::dbu_to_microns [$core yMax]]]
}
