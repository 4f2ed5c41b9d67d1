source [file join [file dirname [info script]] scan_clock.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if { $scan_en eq "NULL" } {
  utl::error FLW 601 "scan_en has no net"
}

# the reset synchronizer stays out of the chains, test_mode holds its output
set swapped [dict create clk 0 hclk 0]
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQN} $name] } {
    continue
  }
  if { [regexp {^\\?u_reset_sync[./]} [$inst getName]] } {
    lappend kept [$inst getName]
    continue
  }
  set domain [scan_clock_root $inst]
  if { ![dict exists $swapped $domain] } {
    utl::error FLW 602 "[$inst getName] is clocked from '$domain', not clk or hclk"
  }

  # SDFH has the pins of DFFHQN and SE and SI, so the twin takes over the old nets and name
  set twin [$db findMaster [regsub {^DFFHQN} $name SDFH]]
  if { $twin eq "NULL" } {
    utl::error FLW 603 "no scan twin for $name"
  }
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${inst_name}_unswapped"
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
  dict incr swapped $domain
}

utl::info FLW 605 "scan flops: [dict get $swapped clk] on clk, [dict get $swapped hclk] on hclk"
utl::info FLW 606 "left as they are: $kept"
