# a copy of the layout with one SRAM clock pin moved onto the clock port's net, ahead of its gate
read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]
set inst [$block findInst "u_ring_buffer.u_sram_0.u_macro"]
if { $inst eq "NULL" } {
  puts "damage FAIL: no u_ring_buffer.u_sram_0.u_macro"
  exit 1
}
set pin [$inst findITerm rclk]
$pin disconnect
$pin connect [[$block findBTerm clk] getNet]
write_db $::env(DAMAGE_OUT)
puts "damage DONE"
