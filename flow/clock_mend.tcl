# One corner is loaded, the slow one, and the arrivals are measured as the
# clock report measures them: with several corners loaded they mix.
set input_db route.odb
source [file dirname [file normalize [info script]]]/corner.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports

# CLOCK LEAF MEND ON THE ROUTED DATABASE
# The skew target gives the flip-flops of one clock 0.35 ns. On the tree's
# placement wires the spread is about 0.19 ns, but the routed trunk of
# core_clk carries 4.1 mm of wire to seven tree buffers, and the branches
# under it come out 0.2 ns later once extracted. The latest flip-flops there
# sit behind a tree buffer that drives nothing but clock gates, one stage
# deeper than the gates beside them, and each gate drives its own leaf buffer.
# Such a buffer is taken out, and its gates hang on the net above, wherever
# that net stays within the cells' fanout limit of 8. Only flip-flops beyond
# the target count, so the rest of the tree keeps its routes.
set spread_target 0.35                ;# ns over the earliest flip-flop of the clock
set fanout_limit 8
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extracted wires, unscaled, as the timing views and the clock report read
# them.
proc read_extracted {name} {
  global build_dir extraction_rules
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
}

proc is_clock_gate {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_clock_gate]}]
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# The clock input of a tree cell: A of a buffer or inverter, the clock pin of
# a gate.
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

# The first buffer above a clock pin that drives only clock gates and whose
# own net has room for them.
proc gate_only_buffer {clock_pin} {
  global fanout_limit
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set input [clock_input $driver]
    if {$input eq "NULL"} {
      return NULL
    }
    set loads [net_loads $net]
    if {[is_buffer $driver] && [llength [lmap load $loads {expr {[is_clock_gate [$load getInst]] ? [continue] : $load}}]] == 0} {
      set parent [$input getNet]
      set parent_driver [net_driver $parent]
      if {$parent_driver ne "NULL" && [is_buffer $parent_driver] &&
          [llength [net_loads $parent]] - 1 + [llength $loads] <= $fanout_limit} {
        return $driver
      }
    }
    set net [$input getNet]
  }
  return NULL
}

# Flip-flop clock pins of one clock with their late arrivals, earliest first.
proc flop_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_property $cell liberty_cell] is_memory] ||
        $clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
      continue
    }
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  return [lsort -real -index 0 $arrivals]
}

proc report_spread {when} {
  foreach clock [lmap item [all_clocks] {get_name $item}] {
    set arrivals [flop_arrivals $clock]
    puts [format "CLOCK MEND %s flip-flop spread %.3f ns %s" $clock \
      [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}] $when]
  }
}

read_extracted clock_mend_before
report_spread before
set block [ord::get_db_block]
set removals {}
set late_pins {}
foreach clock [lmap item [all_clocks] {get_name $item}] {
  set arrivals [flop_arrivals $clock]
  set earliest [lindex $arrivals 0 0]
  foreach entry [lreverse $arrivals] {
    lassign $entry arrival name
    if {$arrival - $earliest <= $spread_target} {
      break
    }
    lappend late_pins $name
    set slash [string last / $name]
    set pin_iterm [[$block findInst [string range $name 0 [expr {$slash - 1}]]] \
      findITerm [string range $name [expr {$slash + 1}] end]]
    set buffer [gate_only_buffer $pin_iterm]
    if {$buffer eq "NULL"} {
      puts [format "CLOCK MEND %s at %.3f ns has no gate-only buffer above it" $name $arrival]
    } elseif {[$buffer getName] ni $removals} {
      puts [format "CLOCK MEND %s at %.3f ns: %s comes out" $name $arrival [$buffer getName]]
      lappend removals [$buffer getName]
    }
  }
}

# The gates move to the buffer's input net, whose wires are destroyed with
# the buffer's own net, and the global router routes both again.
global_route -start_incremental
set rerouted {}
foreach name $removals {
  set buffer [$block findInst $name]
  set input [clock_input $buffer]
  set parent [$input getNet]
  set output [[$buffer findITerm X] getNet]
  foreach load [net_loads $output] {
    $load disconnect
    $load connect $parent
  }
  $input disconnect
  [$buffer findITerm X] disconnect
  foreach net [list $parent $output] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  lappend rerouted [$parent getName]
}
global_route -end_incremental
puts "CLOCK MEND [llength $removals] buffers out, nets routed again: $rerouted"
filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $build_dir/reports/clock_mend_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/clock_mend_antennas.rpt
write_db $build_dir/clock_mend.odb
write_def $build_dir/clock_mend.def

# REPORTS
read_extracted clock_mend
report_spread after
set report $build_dir/reports/clock_mend_timing.rpt
report_tns -digits 3 > $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
if {$late_pins ne ""} {
  set late_cells [get_cells -of_objects [get_pins $late_pins]]
  foreach delay {min max} {
    report_checks -path_delay $delay -from $late_cells -digits 3 >> $report
    report_checks -path_delay $delay -to $late_cells -digits 3 >> $report
  }
}
