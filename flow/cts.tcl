set input_db place.odb
source [file dirname [file normalize [info script]]]/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports

# Mean late arrival over the register and macro clock pins of one clock. With
# both corners loaded the late arrival is the slow corner's. A two-port SRAM
# counts only with the clock pin of its own port.
proc mean_insertion {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    if {$clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# CLOCK TREES
# The slew aim keeps register clock pins near 0.13 ns at the typical corner,
# and the hold time of the SRAM inputs grows with it. Trunks keep single
# spacing, and a leaf cluster spans no macro row. Inverters drive the sink
# clusters, since the tree builder otherwise picks buffers there, which draw
# about twice the internal power at the same load.
set tree_cluster_size 8               ;# the cells' fanout limit
set tree_cluster_diameter 100.0       ;# under the height of a bank row
set tree_skew 0.2
set tree_slew 0.18
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter \
  -max_skew $tree_skew -max_slew $tree_slew -apply_ndr none -sink_clustering_buffer sg13g2_inv_2
report_cts -out_file $build_dir/reports/cts_trees.rpt

# SMALL CLOCK NETS
# The tree builder can leave a clock port or gate output with a few sinks and
# no tree. Each such net gets its own buffers, at most a cluster apiece, so
# that every clock gate drives a leaf buffer.
set block [ord::get_db_block]
set repaired 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver_master ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_master [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    }
  }
  if {$driver_master ne "" && ([get_property $driver_master is_buffer] || [get_property $driver_master is_inverter])} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      lappend sinks $pin
    }
  }
  if {$sinks eq ""} {
    continue
  }
  if {[llength $sinks] > 10} {
    error "CTS [$net getName] drives [llength $sinks] clock pins with no tree"
  }
  for {set first 0} {$first < [llength $sinks]} {incr first $tree_cluster_size} {
    set group [lrange $sinks $first [expr {$first + $tree_cluster_size - 1}]]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $group \
      -buffer_name clock_leaf_[$net getName] -net_name clock_leaf_[$net getName]
    incr repaired
  }
}
puts "CTS $repaired buffers on clock nets that had no tree"

# CORE AND AXI BALANCE
# axi_clk comes from its own port and times directly against core_clk, so its
# smaller tree is delayed at the root until the mean insertion delays agree.
# A cell that overshoots is swapped down the ladder to a faster one.
set balance_tolerance 0.075
set balance_ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_8}
estimate_parasitics -placement
set balance_gap [expr {[mean_insertion core_clk] - [mean_insertion axi_clk]}]
puts [format "CTS core_clk - axi_clk mean insertion %.3f ns" $balance_gap]
set balance_cells 0
while {$balance_gap > $balance_tolerance && $balance_cells < 8} {
  set root_net [[$block findBTerm axi_clk] getNet]
  set delay_cell [insert_buffer -buffer_cell [lindex $balance_ladder 0] -net [$root_net getName] \
    -buffer_name axi_balance -net_name axi_balance]
  incr balance_cells
  foreach cell $balance_ladder {
    replace_cell $delay_cell $cell
    estimate_parasitics -placement
    set balance_gap [expr {[mean_insertion core_clk] - [mean_insertion axi_clk]}]
    if {$balance_gap > -$balance_tolerance} {
      break
    }
  }
  puts [format "CTS core_clk - axi_clk mean insertion %.3f ns after %s" $balance_gap $cell]
}

# TIMING REPAIR
# Port budgets count from the mean clock arrival, so the constraints are read
# again once the trees are built.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_tns -digits 3 > $build_dir/reports/cts_timing_before_repair.rpt
report_worst_slack -max -digits 3 >> $build_dir/reports/cts_timing_before_repair.rpt
report_worst_slack -min -digits 3 >> $build_dir/reports/cts_timing_before_repair.rpt

# Pins are not swapped and logic is not rebuilt, so that the routed netlist
# still proves equal to the RTL register by register.
prediction_budgets $revision_b_budget
hold_prediction_port_nets
repair_timing -setup -skip_pin_swap

# HOLD REPAIR
# The SRAM inputs need about 0.75 ns of hold at the slow corner. A margin of
# 0.1 ns keeps them from failing again once the wires are extracted, and
# keeps every port path above 0.1 ns. The delay-line segments hop straight
# from Q to D across leaf buffers and keep 0.06 ns, since the full margin on
# them took 5,305 hold cells.
set hold_margin 0.1
set segment_hold_margin 0.06
repair_hold $hold_margin $segment_hold_margin

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
write_db $build_dir/cts.odb
write_def $build_dir/cts.def

# REPORTS
estimate_parasitics -placement
report_cell_usage > $build_dir/reports/cts_cells.rpt
report_tns -digits 3 > $build_dir/reports/cts_timing.rpt
report_tns -min -digits 3 >> $build_dir/reports/cts_timing.rpt
foreach corner {slow fast} {
  set report $build_dir/reports/cts_timing_$corner.rpt
  report_checks -path_delay min_max -corner $corner -format slack_only -digits 3 > $report
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
}
report_clock_skew -digits 3 > $build_dir/reports/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/cts_electrical.rpt
