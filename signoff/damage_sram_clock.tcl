# a copy of the layout with one SRAM clock pin moved onto the clock port's net, ahead of its gate
read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]

# the first SRAM by name, among the block macros
set srams [lsort [lmap inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } { continue }
  $inst getName
}]]
if { [llength $srams] == 0 } {
  puts "damage FAIL: no block macro in $::env(DAMAGE_DB)"
  exit 1
}
set inst [$block findInst [lindex $srams 0]]

# its first clock pin by name, from the macro's Liberty view in the kit
set master [[$inst getMaster] getName]
set liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$master.lib
if { ![file exists $liberty] } {
  puts "damage FAIL: no Liberty view $liberty"
  exit 1
}
read_liberty $liberty
set clock_pins [lsort [lmap pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
  get_property $pin lib_pin_name
}]]
if { [llength $clock_pins] == 0 } {
  puts "damage FAIL: $master has no clock pin"
  exit 1
}

set pin [$inst findITerm [lindex $clock_pins 0]]
$pin disconnect
$pin connect [[$block findBTerm clk] getNet]
write_db $::env(DAMAGE_OUT)
puts "damage DONE: [$inst getName]/[lindex $clock_pins 0] on the clk port's net"
