# released routed database of the part
read_db $::env(ID_ECO_START_DB)
set block [ord::get_db_block]

source $::env(PLATFORM_DIR)/fastroute.tcl
global_route
global_route -start_incremental

# the patch, synthesized with the spare kinds alone
source $::env(ID_ECO_PATCH)

set touched_nets {}

proc touch { net } {
  if { $net ne "NULL" } {
    lappend ::touched_nets [$net getName]
  }
}

proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# read-index registers
# The patch takes their inverted outputs, the only ones that the scan flip-flops have, so the start's
# register record must give each bit as kept with its QN pin inverted.
set register_prefix "u_registers.u_ahb_slave.read_index"
set record [open $::env(ID_ECO_REGISTERS)]
set recorded 0
while { [gets $record line] >= 0 } {
  lassign [split $line "\t"] source fate instance pin polarity
  if { [regexp {^(.*)\[\d+\]$} $source -> base] && $base eq $register_prefix } {
    if { $fate ne "kept" || $pin ne "QN" || $polarity ne "inverted" } {
      utl::error ECO 212 "$source is $fate at $pin, $polarity, where the patch takes an inverted QN"
    }
    incr recorded
  }
}
close $record
if { $recorded != 3 } {
  utl::error ECO 213 "the register record holds $recorded bits of $register_prefix, not 3"
}
set layout_nets [dict create]
set anchors [dict create]
for { set bit 0 } { $bit < 3 } { incr bit } {
  set found {}
  foreach inst [$block getInsts] {
    if { [string first "$register_prefix\[$bit\]\$" [plain_name $inst]] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error ECO 201 "[llength $found] registers for $register_prefix\[$bit\]"
  }
  set register [lindex $found 0]
  set net [[$register findITerm QN] getNet]
  if { $net eq "NULL" } {
    utl::error ECO 202 "[plain_name $register]/QN drives no net"
  }
  dict set layout_nets "read_index_n\[$bit\]" $net
  dict set anchors "read_index_n\[$bit\]" [center $register]
}

# read data at the ports
# Each hrdata port is driven by an output buffer; the patch takes the buffer's input as the
# released read data and drives that input anew where ID sets the bit.
set port_buffers [dict create]
foreach input $patch_inputs {
  if { ![regexp {^read_data\[(\d+)\]$} $input -> bit] } {
    continue
  }
  set bterm [$block findBTerm "hrdata\[$bit\]"]
  if { $bterm eq "NULL" } {
    utl::error ECO 203 "no port hrdata\[$bit\]"
  }
  set driver [driver_of [$bterm getNet]]
  if { $driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    utl::error ECO 204 "hrdata\[$bit\] has no output buffer"
  }
  set buffer [$driver getInst]
  set net [[$buffer findITerm A] getNet]
  if { [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0 } {
    utl::error ECO 214 "the read data of hrdata\[$bit\] ([$net getName]) has loads beside its output buffer"
  }
  dict set layout_nets $input $net
  dict set anchors $input [center [[driver_of $net] getInst]]
  dict set port_buffers "hrdata\[$bit\]" $buffer
}
foreach input $patch_inputs {
  if { ![dict exists $layout_nets $input] } {
    utl::error ECO 205 "patch input $input has no place in the layout"
  }
}
foreach pair $patch_passed {
  lassign $pair output input
  set buffer [dict get $port_buffers $output]
  if { [[$buffer findITerm A] getNet] ne [dict get $layout_nets $input] } {
    utl::error ECO 206 "$output passes $input through, but the layout drives it otherwise"
  }
}
foreach output $patch_changed {
  dict set anchors $output [center [dict get $port_buffers $output]]
}

# free spares
# A spare is free while every input sits on its cluster's tie net and its output drives nothing.
set free [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^spare_\d+_} [$inst getName]] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { [regexp {^(TIE|SDF|ICG)} $master] } {
    continue
  }
  set is_free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] } {
      set driver [expr { $net eq "NULL" ? "" : [driver_of $net] }]
      if { $driver eq "" || ![regexp {^TIE} [[[$driver getInst] getMaster] getName]] } {
        set is_free 0
      }
    } elseif { [$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1 } {
      set is_free 0
    }
  }
  if { $is_free } {
    dict lappend free $master $inst
  }
}
dict for {master insts} $free {
  puts "id eco: [llength $insts] free $master"
}

# registers and their reach
# The spare plan keeps a spare of each kind within 11 um of every register in the near zone, the
# rows up to 4 um above the highest slice register, and within 15 um elsewhere.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set registers {}
set slice_top 0
foreach inst [$block getInsts] {
  if { [regexp {^spare_} [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    continue
  }
  lappend registers [center $inst]
  if { [$inst isFixed] } {
    set slice_top [expr { max($slice_top, [[$inst getBBox] yMax]) }]
  }
}
set near_top [expr { $slice_top + 4 * $dbu }]
puts [format "id eco: near zone below y %.2f um" [expr { $near_top / double($dbu) }]]
set reaches {}
foreach point $registers {
  lappend reaches [expr { ([lindex $point 1] < $near_top ? 11 : 15) * $dbu }]
}

# A spare is needed while some register has no other free spare of its kind within reach.
proc needed_spares { candidates } {
  set needed [dict create]
  foreach point $::registers reach $::reaches {
    lassign $point x y
    set within {}
    foreach inst $candidates {
      lassign [center $inst] spare_x spare_y
      if { abs($spare_x - $x) + abs($spare_y - $y) <= $reach } {
        lappend within $inst
        if { [llength $within] > 1 } {
          break
        }
      }
    }
    if { [llength $within] == 1 } {
      dict set needed [lindex $within 0] 1
    }
  }
  return $needed
}

# binding
# Gates are taken one at a time, the one with most placed neighbours first, and each goes to the
# free spare of its kind nearest to the mean of those neighbours that no register needs to keep
# the plan's distances. Ties go to the gate first in the patch and the spare first in the
# database, so that a rebuild binds the same spares.
set bound [dict create]
set places [dict create]

proc known_points { gate } {
  lassign $gate name master pins
  set points {}
  foreach { pin net } $pins {
    if { [dict exists $::anchors $net] } {
      lappend points [dict get $::anchors $net]
      continue
    }
    foreach other $::patch_gates {
      lassign $other other_name other_master other_pins
      if { $other_name eq $name || ![dict exists $::places $other_name] } {
        continue
      }
      foreach { other_pin other_net } $other_pins {
        if { $other_net eq $net } {
          lappend points [dict get $::places $other_name]
        }
      }
    }
  }
  return $points
}

while { [dict size $bound] < [llength $patch_gates] } {
  set best ""
  set best_points {}
  foreach gate $patch_gates {
    if { [dict exists $bound [lindex $gate 0]] } {
      continue
    }
    set points [known_points $gate]
    if { [llength $points] > [llength $best_points] } {
      set best $gate
      set best_points $points
    }
  }
  if { $best eq "" } {
    utl::error ECO 207 "a patch gate has no placed neighbour"
  }
  lassign $best name master pins
  set x [expr { [tcl::mathop::+ {*}[lmap point $best_points { lindex $point 0 }]] / [llength $best_points] }]
  set y [expr { [tcl::mathop::+ {*}[lmap point $best_points { lindex $point 1 }]] / [llength $best_points] }]
  if { ![dict exists $free $master] || [llength [dict get $free $master]] == 0 } {
    utl::error ECO 208 "no free $master for $name"
  }
  set needed [needed_spares [dict get $free $master]]
  set choice ""
  set choice_distance 1e30
  set nearest_distance 1e30
  foreach inst [dict get $free $master] {
    lassign [center $inst] spare_x spare_y
    set distance [expr { abs($spare_x - $x) + abs($spare_y - $y) }]
    set nearest_distance [expr { min($nearest_distance, $distance) }]
    if { $distance < $choice_distance && ![dict exists $needed $inst] } {
      set choice $inst
      set choice_distance $distance
    }
  }
  if { $choice eq "" } {
    utl::error ECO 211 "every free $master is needed to keep the spare plan's distances"
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $choice]
  dict set bound $name $choice
  dict set places $name [center $choice]
  puts [format "id eco: %s %s bound to %s, %.2f um from its neighbours' mean (nearest free %.2f um, %d needed)" \
    $name $master [$choice getName] [expr { $choice_distance / double($dbu) }] \
    [expr { $nearest_distance / double($dbu) }] [dict size $needed]]
}

# connections
# New nets carry the patch's own nets and its changed outputs; each spare input is lifted from its
# tie onto the net that the patch gives it.
set new_nets [dict create]
proc net_for { net } {
  if { [dict exists $::layout_nets $net] } {
    return [dict get $::layout_nets $net]
  }
  if { ![dict exists $::new_nets $net] } {
    set name "id_eco_[string map {[ _ ] {}} $net]"
    dict set ::new_nets $net [odb::dbNet_create $::block $name]
  }
  return [dict get $::new_nets $net]
}

foreach output $patch_changed {
  set buffer [dict get $port_buffers $output]
  set iterm [$buffer findITerm A]
  touch [$iterm getNet]
  $iterm disconnect
  set net [net_for $output]
  $iterm connect $net
  touch $net
}
# The spares and their tie nets are marked dont_touch against repair. The marks are lifted for the
# edit and set again, so that a later repair leaves the taken spares as they are too.
set used {}
foreach gate $patch_gates {
  lassign $gate name master pins
  set inst [dict get $bound $name]
  $inst setDoNotTouch 0
  foreach { pin net_name } $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      utl::error ECO 209 "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    touch $old
    if { $old ne "NULL" } {
      set held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $held
    }
    set net [net_for $net_name]
    $iterm connect $net
    touch $net
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [lsearch -exact $pins [[$iterm getMTerm] getName]] < 0 } {
      utl::error ECO 210 "[$inst getName]/[[$iterm getMTerm] getName] is left on the tie"
    }
  }
  $inst setDoNotTouch 1
  lappend used [$inst getName]
}
set handle [open $::env(ID_ECO_USED) w]
puts $handle "# spare cells that the metal-only change of release 1.8 takes, one instance name a line;"
puts $handle "# written by eco/id_register.tcl"
foreach name [lsort $used] {
  puts $handle $name
}
close $handle

# routing of the touched nets
global_route -end_incremental
set rerouted 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "id eco: wires removed from $rerouted nets, of [llength [lsort -unique $touched_nets]] nets touched"
foreach name [lsort -unique $touched_nets] {
  puts "id eco: touched $name"
}

detailed_route -output_drc $::env(ID_ECO_OUT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(ID_ECO_OUT_DIR)/antennas.rpt

write_db $::env(ID_ECO_DB)
puts "id eco DONE"
