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

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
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

# A net and the copies that non-inverting repair buffers make of it.
proc copies_of {net} {
  set copies [list $net]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          set copy [pin_net [$iterm getInst] X]
          lappend copies $copy
          lappend next $copy
        }
      }
    }
    set nets $next
  }
  return $copies
}

# The output of the one cell of a kind (a pattern over the drive strengths)
# whose inputs are these nets, each read directly or behind repair buffers.
proc decode_of {master nets} {
  set found {}
  foreach copy [copies_of [lindex $nets 0]] {
    foreach iterm [$copy getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match $master [[$inst getMaster] getName]] || $inst in $found} {
        continue
      }
      set inputs [input_nets $inst]
      set matched [llength $inputs]
      foreach net $nets {
        set hits 0
        foreach copy_of_net [copies_of $net] {
          if {$copy_of_net in $inputs} {
            incr hits
          }
        }
        if {$hits != 1} {
          set matched -1
        }
      }
      if {$matched == [llength $nets]} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] != 1} {
    error "MF1 [llength $found] $master cells read [lmap net $nets {$net getName}]"
  }
  return [pin_net [lindex $found 0] Y]
}

# The output of the one inverter that reads a net, directly or behind the
# buffers that repair put on it.
proc inverse_of {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[string match sg13g2_inv_* $master]} {
          lappend found [$iterm getInst]
        } elseif {[string match sg13g2_buf_* $master]} {
          lappend next [pin_net [$iterm getInst] X]
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    error "MF1 [llength $found] inverters read [$net getName]"
  }
  return [pin_net [lindex $found 0] Y]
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

# Input pins that a net reaches directly or through non-inverting buffers.
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          lappend next [pin_net [$iterm getInst] X]
        } else {
          lappend found $iterm
        }
      }
    }
    set nets $next
  }
  return $found
}

# Registers that a cell's output reaches through logic and buffers.
proc registers_after {start} {
  set reached {}
  set front [list $start]
  set seen [list $start]
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set cell [$load getInst]
          if {![$load isInputSignal] || $cell in $seen} {
            continue
          }
          lappend seen $cell
          if {[$cell findITerm CLK] ne "NULL"} {
            lappend reached [string map {\\ {}} [$cell getName]]
          } else {
            lappend next $cell
          }
        }
      }
    }
    set front $next
  }
  return $reached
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

# DROP COUNT SATURATION
# All ones on the count closes the increment on the skid side of the gate
# that starts the count's carry. Its pred_ready input keeps its own arc.
set count_bits {}
set count_registers {}
for {set bit 0} {$bit < 16} {incr bit} {
  set register [find_inst "u_tracker.drop_count\\\[$bit\\\]*"]
  lappend count_registers $register
  lappend count_bits [pin_net $register Q]
}
set skid [pin_net [find_inst "u_tracker.skid_valid*"] Q]

# The gate reads skid_valid, directly or behind repair buffers, reaches the
# count's lowest bit and no register outside the count.
set carry_gate NULL
foreach iterm [loads_through_buffers $skid] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match sg13g2_nand3_* [[$inst getMaster] getName]]} {
    continue
  }
  set reached [registers_after $inst]
  if {[lsearch -glob $reached {u_tracker.drop_count\[0\]*}] >= 0
      && [llength [lsearch -all -inline -not -glob $reached {u_tracker.drop_count*}]] == 0} {
    set carry_gate $inst
    set carry_pin [[$iterm getMTerm] getName]
  }
}
if {$carry_gate eq "NULL"} {
  error "MF1 finds no gate from skid_valid into the drop count alone"
}
puts "MF1 drop count carry starts at [$carry_gate getName]/$carry_pin ([[$carry_gate getMaster] getName])"

lassign [centre_of [concat $count_registers [list $carry_gate [find_inst "u_tracker.skid_valid*"]]]] count_x count_y
lassign [nearest_clusters $count_x $count_y 2] low high
set group_0 [spare_gate $low nand4_0 [list A [lindex $count_bits 0] B [lindex $count_bits 1] C [lindex $count_bits 2] D [lindex $count_bits 3]] drop_ones_0]
set group_1 [spare_gate $high nand4_0 [list A [lindex $count_bits 7] B [lindex $count_bits 6] C [lindex $count_bits 5] D [lindex $count_bits 4]] drop_ones_1]
set group_2 [spare_gate $low nand2_0 [list A [lindex $count_bits 8] B [lindex $count_bits 9]] drop_ones_2]
set group_3 [spare_gate $low nand2_1 [list A [lindex $count_bits 10] B [lindex $count_bits 11]] drop_ones_3]
set group_4 [spare_gate $high nand2_0 [list A [lindex $count_bits 12] B [lindex $count_bits 13]] drop_ones_4]
set group_5 [spare_gate $high nand2_1 [list A [lindex $count_bits 14] B [lindex $count_bits 15]] drop_ones_5]
set low_full [spare_gate $low nor4_0 [list A $group_0 B $group_1 C $group_2 D $group_3] drop_low_full]
set high_full [spare_gate $high nor2_0 [list A $group_4 B $group_5] drop_high_full]
set skid_low [spare_gate $low inv_0 [list A $skid] drop_skid_n]
set skid_room [spare_gate $low a21oi_0 [list A1 $low_full A2 $high_full B1 $skid_low] drop_skid_room]
move_pin $carry_gate $carry_pin $skid_room

# ID VERSION 2
# An ID read loads the register word with its address on word 0. Bit 8 is
# cleared and bit 9 set on exactly that load, after the read mux.
set data_8 [find_inst "u_regs.axil_rdata\\\[8\\\]*"]
set data_9 [find_inst "u_regs.axil_rdata\\\[9\\\]*"]
set next_8 [pin_net $data_8 D]
set next_9 [pin_net $data_9 D]
set mux_8 [[driver_of $next_8] getInst]
if {![string match sg13g2_o21ai_* [[$mux_8 getMaster] getName]]} {
  error "MF1 rdata\[8\] is driven by [[$mux_8 getMaster] getName], not the read mux's o21ai"
}
set word_load_n [pin_net $mux_8 A1]
set address {}
foreach bit {11 10 9 8 7 6 5 4 3 2} {
  dict set address $bit [port_signal "axil_araddr\[$bit\]"]
}
# The decode of bits 11:8 is a weak nor4 far to the west. Its inverter
# beside the register block is read instead, and inverted again in a spare.
set nonzero_11_8 [inverse_of [decode_of sg13g2_nor4_* [lmap bit {11 10 9 8} {dict get $address $bit}]]]
set zero_7_6 [decode_of sg13g2_nor2_* [lmap bit {7 6} {dict get $address $bit}]]
set zero_3_2 [decode_of sg13g2_nor2_* [lmap bit {3 2} {dict get $address $bit}]]

set id_cells [list $data_8 $data_9 $mux_8 [[driver_of $word_load_n] getInst] [[driver_of $nonzero_11_8] getInst] \
  [[driver_of $zero_7_6] getInst] [[driver_of $zero_3_2] getInst]]
lassign [centre_of $id_cells] id_x id_y
lassign [nearest_clusters $id_x $id_y 2] near far
set zero_11_8 [spare_gate $near inv_0 [list A $nonzero_11_8] id_zero_11_8]
set zero_5_4 [spare_gate $near nor2_0 [list A [dict get $address 5] B [dict get $address 4]] id_zero_5_4]
set not_word_0 [spare_gate $near nand4_0 [list A $zero_11_8 B $zero_7_6 C $zero_5_4 D $zero_3_2] id_not_word_0]
set id_load [spare_gate $near nor2_1 [list A $word_load_n B $not_word_0] id_load]
set next_8_n [spare_gate $near inv_1 [list A $next_8] id_next_8_n]
set id_next_8 [spare_gate $far nor2_0 [list A $next_8_n B $id_load] id_next_8]
set next_9_n [spare_gate $far nor2_1 [list A $next_9 B $id_load] id_next_9_n]
set id_next_9 [spare_gate $far inv_0 [list A $next_9_n] id_next_9]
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
