set input_db parent.odb
set ::clock_tree_built 1
source [file dirname [file dirname [file normalize [info script]]]]/flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# QUERIES
# Names are matched without the escapes that the netlist puts before brackets.
proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "MF1 $pattern matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "MF1 [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The net behind an input port's buffer. Antenna diodes on the port are
# passed over.
proc port_signal {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
    error "MF1 port $name has no single input buffer"
  }
  return [pin_net [lindex $loads 0] X]
}

proc centre_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# SPARE CLUSTERS
set spare_used {}
set touched_nets {}
set created_nets {}

proc touch {net} {
  global touched_nets
  if {$net ni $touched_nets} {
    lappend touched_nets $net
  }
}

# Unused clusters by distance from a point, nearest first.
proc nearest_clusters {x y count} {
  global spare_used
  set distances {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_tie$} [$inst getName] -> index]} {
      continue
    }
    if {[lsearch -glob $spare_used spare_${index}_*] >= 0} {
      continue
    }
    lassign [$inst getLocation] tie_x tie_y
    lappend distances [list $index [expr {hypot($tie_x - $x, $tie_y - $y)}]]
  }
  set chosen [lmap entry [lrange [lsort -real -index 1 $distances] 0 [expr {$count - 1}]] {lindex $entry 0}]
  if {[llength $chosen] != $count} {
    error "MF1 wants $count free spare clusters and finds [llength $chosen]"
  }
  return $chosen
}

# A spare cell takes its inputs off the tie net and drives a new net.
proc spare_gate {cluster role pins output_name} {
  global spare_used created_nets
  set block [ord::get_db_block]
  set name [format spare_%s_%s $cluster $role]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $name in $spare_used} {
    error "MF1 spare $name is missing or taken"
  }
  lappend spare_used $name
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set tie_net [$iterm getNet]
    if {$tie_net eq "NULL" || ![string match spare_*_low [$tie_net getName]]} {
      error "MF1 $name/$pin is not on a tie net"
    }
    $tie_net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $tie_net setDoNotTouch 1
    touch $tie_net
    touch $net
  }
  set output_net [odb::dbNet_create $block mf1_$output_name]
  lappend created_nets $output_net
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  $inst setDoNotTouch 1
  touch $output_net
  return $output_net
}

# A pin of a placed cell moves from its net to another.
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  puts "MF1 [$inst getName]/$pin now on [$net getName]"
}

# CONES BY FUNCTION
# eco/mf1_cones.py simulates the parent's netlist and lists, for each net
# that the fix reads or each pin that it gates, every candidate with its
# polarity. A candidate nearest the cells that it serves is taken.
set cones {}
set cones_file [open $build_dir/cones.txt]
while {[gets $cones_file line] >= 0} {
  dict lappend cones [lindex $line 0] [lrange $line 1 end]
}
close $cones_file

set net_by_name {}
foreach net [$block getNets] {
  dict set net_by_name [string map {\\ {}} [$net getName]] $net
}

proc nearest_candidate {role x y {polarity ""}} {
  global cones net_by_name
  if {![dict exists $cones $role]} {
    error "MF1 no candidate for $role"
  }
  set best {}
  set best_distance 1e30
  foreach candidate [dict get $cones $role] {
    if {$polarity ne "" && [lindex $candidate end] ne $polarity} {
      continue
    }
    if {$role eq "carry"} {
      set inst [find_inst [string map {[ {\[} ] {\]}} [lindex $candidate 0]]]
    } else {
      if {![dict exists $net_by_name [lindex $candidate 0]]} {
        error "MF1 candidate net [lindex $candidate 0] is not in the database"
      }
      set driver [driver_of [dict get $net_by_name [lindex $candidate 0]]]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {hypot($inst_x - $x, $inst_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $candidate
    }
  }
  return $best
}

proc candidate_net {candidate} {
  global net_by_name
  return [dict get $net_by_name [lindex $candidate 0]]
}

# DROP COUNT SATURATION
# All ones on the count closes the increment at a pin on the tracker side of
# the count's carry. The pred_ready arcs of the carry logic stay as they are.
set count_bits {}
set count_registers {}
for {set bit 0} {$bit < 16} {incr bit} {
  set register [find_inst "u_tracker.drop_count\\\[$bit\\\]*"]
  lappend count_registers $register
  lappend count_bits [pin_net $register Q]
}
lassign [centre_of $count_registers] count_x count_y
set carry [nearest_candidate carry $count_x $count_y]
if {$carry eq ""} {
  error "MF1 finds no pin that gates the drop count's carry"
}
lassign $carry carry_cell carry_pin carry_form
set carry_gate [find_inst [string map {[ {\[} ] {\]}} $carry_cell]]
set carry_net [pin_net $carry_gate $carry_pin]
puts "MF1 drop count carry gated at [$carry_gate getName]/$carry_pin ([[$carry_gate getMaster] getName], $carry_form)"

lassign [centre_of [concat $count_registers [list $carry_gate]]] count_x count_y
lassign [nearest_clusters $count_x $count_y 2] low high
set group_0 [spare_gate $low nand4_0 [list A [lindex $count_bits 0] B [lindex $count_bits 1] C [lindex $count_bits 2] D [lindex $count_bits 3]] drop_ones_0]
set group_1 [spare_gate $high nand4_0 [list A [lindex $count_bits 7] B [lindex $count_bits 6] C [lindex $count_bits 5] D [lindex $count_bits 4]] drop_ones_1]
set group_2 [spare_gate $low nand2_0 [list A [lindex $count_bits 8] B [lindex $count_bits 9]] drop_ones_2]
set group_3 [spare_gate $low nand2_1 [list A [lindex $count_bits 10] B [lindex $count_bits 11]] drop_ones_3]
set group_4 [spare_gate $high nand2_0 [list A [lindex $count_bits 12] B [lindex $count_bits 13]] drop_ones_4]
set group_5 [spare_gate $high nand2_1 [list A [lindex $count_bits 14] B [lindex $count_bits 15]] drop_ones_5]
set low_full [spare_gate $low nor4_0 [list A $group_0 B $group_1 C $group_2 D $group_3] drop_low_full]
set high_full [spare_gate $high nor2_0 [list A $group_4 B $group_5] drop_high_full]

# An active-high pin takes its net AND not full, an active-low pin its net OR
# full.
if {$carry_form eq "and"} {
  set carry_low [spare_gate $low inv_0 [list A $carry_net] drop_carry_n]
  set carry_room [spare_gate $low a21oi_0 [list A1 $low_full A2 $high_full B1 $carry_low] drop_carry_room]
} else {
  set carry_stop [spare_gate $low a21oi_0 [list A1 $low_full A2 $high_full B1 $carry_net] drop_carry_stop_n]
  set carry_room [spare_gate $low inv_0 [list A $carry_stop] drop_carry_room]
}
move_pin $carry_gate $carry_pin $carry_room

# ID VERSION 2
# An ID read loads the register word with its address on word 0. Bit 8 is
# cleared and bit 9 set on exactly that load, after the read mux.
set data_8 [find_inst "u_regs.axil_rdata\\\[8\\\]*"]
set data_9 [find_inst "u_regs.axil_rdata\\\[9\\\]*"]
set next_8 [pin_net $data_8 D]
set next_9 [pin_net $data_9 D]
lassign [centre_of [list $data_8 $data_9]] id_x id_y
set address {}
foreach bit {5 4} {
  dict set address $bit [port_signal "axil_araddr\[$bit\]"]
}

# Each term is wanted low-active: the load as its inverse, each address
# group as its zero decode. The nearest copy of a term is read, since a far
# decode drives a long new wire, and one of the other polarity is inverted
# in a spare. A third cluster is taken when two have too few inverters.
set terms {}
set inversions 0
foreach {role name} {word_load "register-word load" address_11_10_9_8 "address bits 11:8"
    address_7_6 "address bits 7:6" address_3_2 "address bits 3:2"} {
  set candidate [nearest_candidate $role $id_x $id_y]
  if {$candidate eq ""} {
    error "MF1 no net for the $name"
  }
  if {[lindex $candidate end] eq "true"} {
    incr inversions
  }
  puts "MF1 $name read from [lindex $candidate 0] ([lindex $candidate end])"
  lappend terms $role $candidate
}

set id_cells [list $data_8 $data_9 [[driver_of $next_8] getInst]]
foreach {role candidate} $terms {
  lappend id_cells [[driver_of [candidate_net $candidate]] getInst]
}
lassign [centre_of $id_cells] id_x id_y
set clusters [nearest_clusters $id_x $id_y [expr {$inversions + 2 > 4 ? 3 : 2}]]
lassign $clusters near far
set inverters {}
foreach cluster $clusters {
  lappend inverters [list $cluster inv_0] [list $cluster inv_1]
}
proc next_inverter {} {
  global inverters
  set inverter [lindex $inverters 0]
  set inverters [lrange $inverters 1 end]
  return $inverter
}

set low_terms {}
foreach {role candidate} $terms {
  set net [candidate_net $candidate]
  if {[lindex $candidate end] eq "true"} {
    lassign [next_inverter] cluster role_name
    set net [spare_gate $cluster $role_name [list A $net] id_${role}_n]
  }
  dict set low_terms $role $net
}
set zero_5_4 [spare_gate $near nor2_0 [list A [dict get $address 5] B [dict get $address 4]] id_zero_5_4]
set not_word_0 [spare_gate $near nand4_0 [list A [dict get $low_terms address_11_10_9_8] B [dict get $low_terms address_7_6] \
  C $zero_5_4 D [dict get $low_terms address_3_2]] id_not_word_0]
set id_load [spare_gate $near nor2_1 [list A [dict get $low_terms word_load] B $not_word_0] id_load]
lassign [next_inverter] cluster role_name
set next_8_n [spare_gate $cluster $role_name [list A $next_8] id_next_8_n]
set id_next_8 [spare_gate $far nor2_0 [list A $next_8_n B $id_load] id_next_8]
set next_9_n [spare_gate $far nor2_1 [list A $next_9 B $id_load] id_next_9_n]
lassign [next_inverter] cluster role_name
set id_next_9 [spare_gate $cluster $role_name [list A $next_9_n] id_next_9]
move_pin $data_8 D $id_next_8
move_pin $data_9 D $id_next_9

# NEW WIRES
# Every touched net loses its wiring here. The route step gives each net that
# only gained loads its parent wiring back, with a tap to the new loads, and
# routes the others whole. A new net longer than the limit would need a spare
# buffer to repeat it.
set long_net 400.0
foreach net $touched_nets {
  set x1 1e12; set y1 1e12; set x2 -1e12; set y2 -1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    set x1 [expr {min($x1, $x)}]; set y1 [expr {min($y1, $y)}]
    set x2 [expr {max($x2, $x)}]; set y2 [expr {max($y2, $y)}]
  }
  set length [expr {(($x2 - $x1) + ($y2 - $y1)) / double($dbu)}]
  if {[string match mf1_* [$net getName]]} {
    puts [format "MF1 new net %s %.1f um" [$net getName] $length]
    if {$length > $long_net} {
      error "MF1 new net [$net getName] spans $length um"
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set report [open $build_dir/spares_used.txt w]
puts $report "# spare cells that metal fix 1 connects"
puts $report [join [lsort $spare_used] \n]
close $report
puts "MF1 used [llength $spare_used] spare cells, created [llength $created_nets] nets, unrouted [llength $touched_nets] nets"
write_db $build_dir/fixed.odb
write_def $build_dir/placed.def
