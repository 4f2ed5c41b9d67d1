set block [ord::get_db_block]
set core [$block getCoreArea]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap pitch from the macro row
# A VDD and a VSS strap on M9 repeat every PDN_STRAP_PITCH, which divides the macro width.
# The channels are whole pitches, so every macro has the same straps over it for the via
# stacks to its M4 supply pins. The pitch is this fine because the rails between two stacks
# carry the datapath's current, and at twice the pitch the static drop there exceeded 3%.
set srams [lsort -command { apply {{a b} {
  expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }
}} } [lmap inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } { continue }
  set inst
}]]
if { [llength $srams] == 0 } {
  utl::error FLW 401 "no SRAM is placed"
}
set sram_master [[lindex $srams 0] getMaster]
set period $::env(PDN_STRAP_PITCH)
set per_macro [expr { [ord::dbu_to_microns [$sram_master getWidth]] / $period }]
if { abs($per_macro - round($per_macro)) > 1e-6 } {
  utl::error FLW 403 "the strap pitch $period um does not divide the width of [$sram_master getName]"
}
set core_x [ord::dbu_to_microns [$core xMin]]

# straps under 0.5 um wide keep the M9 spacing rule at its minimum
set m9_width 0.48
set m9_spacing [expr { $period / 2 - $m9_width }]

# the first strap lies within half a period of the core's west edge
# The phase is taken from the third macro from the west, whose west edge is the back-to-back edge
# of banks 1 and 2 and stands at the same place in the block's outline whichever SRAM it has, so
# that those parts have the same straps and supply pins.
set anchor [ord::dbu_to_microns [[[lindex $srams 2] getBBox] xMin]]
set vdd_phase [expr { fmod($anchor + $period / 4 - $core_x, $period) }]
if { $vdd_phase < 0 } {
  set vdd_phase [expr { $vdd_phase + $period }]
}
if { $vdd_phase < $period / 2 } {
  set m9_first POWER
  set m9_offset $vdd_phase
} else {
  set m9_first GROUND
  set m9_offset [expr { $vdd_phase - $period / 2 }]
}

# M8 straps lie between two rails, narrow enough to clear the via stacks on both
# Over a rail they would block its stack to M9 and leave that rail unconnected, which
# pdngen reports as a channel it cannot repair.
set m8_width 0.12
set m8_pitch 1.08
set m8_spacing [expr { $m8_pitch / 2 - $m8_width }]
set m8_offset 0.135

utl::info FLW 402 [format "M9 straps %.2f um wide, a pair every %.2f um from %.3f um, M8 straps %.2f um wide every %.2f um" \
  $m9_width $period [expr { $core_x + $m9_offset }] $m8_width $m8_pitch]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $period -offset $m9_offset -starts_with $m9_first

# via stacks
# Cuts above M6 keep a wider pitch than pdngen's default, which breaks the kit's via
# spacing on V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
define_pdn_grid -name sram -macro -cells [$sram_master getName] -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114

source [file join [file dirname [info script]] power_layers_rc.tcl]
