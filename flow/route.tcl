set input_db cts.odb
set ::clock_tree_built 1
source [file dirname [file normalize [info script]]]/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports

# Gcell edges above their adjusted capacity, as listed in a congestion report.
# The router writes the report only when there is such an edge.
proc stop_on_overflow {report} {
  if {![file exists $report]} {
    return
  }
  set stream [open $report]
  set edges [regexp -all {violation type} [read $stream]]
  close $stream
  if {$edges > 0} {
    error "ROUTE $edges gcell edges overflow their adjusted capacity, listed in $report"
  }
}

# GLOBAL ROUTE
# The router accepts edges over their adjusted capacity while free tracks are
# left, so the flow stops on them itself, ahead of detailed routing.
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $build_dir/reports/route_congestion.rpt
file delete $congestion_report
global_route -verbose -congestion_report_file $congestion_report
stop_on_overflow $congestion_report
estimate_parasitics -global_routing
report_tns -digits 3 > $build_dir/reports/global_route_timing.rpt
report_tns -min -digits 3 >> $build_dir/reports/global_route_timing.rpt
report_checks -path_delay min_max -format slack_only -digits 3 >> $build_dir/reports/global_route_timing.rpt

# REPAIR ON GLOBAL ROUTES
# Extracted wires load long nets up to 15% more than their global routes
# foretell, so loads are repaired with 20% of the limit in hand. Setup keeps
# 0.15 ns in hand too: a weak gate on a long detailed route lost 0.3 ns
# against its global route in a rebuild with the spare cells.
set cap_margin 20
set setup_margin 0.15
set hold_margin 0.1
set segment_hold_margin 0.06
global_route -start_incremental
repair_design -cap_margin $cap_margin
prediction_budgets $revision_b_budget
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_hold $hold_margin $segment_hold_margin
detailed_placement
set congestion_report $build_dir/reports/route_congestion_repaired.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report

# The incremental update reroutes only round the changed cells, in three
# passes, and once left one edge one track over where the full route had
# none. The whole design is then routed again, with all its rounds.
# The old markers are removed first, since the router writes every stored
# marker into its report.
if {[file exists $congestion_report]} {
  file rename -force $congestion_report $build_dir/reports/route_congestion_incremental.rpt
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -verbose -congestion_report_file $congestion_report
}
stop_on_overflow $congestion_report
estimate_parasitics -global_routing
report_tns -digits 3 >> $build_dir/reports/global_route_timing.rpt
report_tns -min -digits 3 >> $build_dir/reports/global_route_timing.rpt
report_checks -path_delay min_max -format slack_only -digits 3 >> $build_dir/reports/global_route_timing.rpt

# ANTENNAS
set antenna_margin 30                 ;# percent below the allowed ratios
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_antennas -report_file $build_dir/reports/global_route_antennas.rpt

# FILL
# Plain fill only, because the decap cells of the kit break the Metal1 spacing
# rule next to some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $build_dir/global_route.odb
write_def $build_dir/global_route.def

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $build_dir/reports/route_drc_first.rpt -verbose 1

# REPAIR ON ROUTED WIRES
# A weak gate on a long detailed route can lose a few tenths of a ns against
# its global route (an xor2 over 900 um of wire lost 0.36 ns in a rebuild
# with the spare cells). Paths and loads are timed again on the extracted
# wires, with the capacitance of each corner scaled as the sign-off scales it. Hold
# is repaired up to the 0.05 ns that the sign-off asks of every path, and no
# further, because a larger margin here once added 243 hold buffers and took
# the utilization past 56%. The changed cells are placed
# legally, and only the nets on changed or moved cells lose their wires and
# are routed again, with antenna repair at the first pass's margin: without
# it one rerouted net into an SRAM address pin broke the sign-off's ratio.
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set routed_setup_margin 0.05          ;# the sign-off read 0.02 ns less than this session on one path
set routed_hold_margin 0.05
set routed_cap_margin 5               ;# a flop in the buffer bank drove 301.7 fF of extracted wire, at most 300

# One pass: time the extracted wires, repair, place the changed cells and
# route their nets again.
proc repair_routed {pass} {
  global build_dir flow_dir extraction_rules corner_capacitance routed_cap_margin routed_setup_margin \
    routed_hold_margin antenna_margin fill_cells
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/route.spef
  dict for {corner scale} $corner_capacitance {
    exec python3 $flow_dir/scale_spef.py $build_dir/route.spef $scale $build_dir/route_$corner.spef
    read_spef -corner $corner $build_dir/route_$corner.spef
  }
  set report $build_dir/reports/route_timing_$pass.rpt
  report_tns -digits 3 > $report
  report_worst_slack -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  set block [ord::get_db_block]
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  remove_fillers
  if {$pass == 2} {
    strengthen_clock_leaves
  }
  repair_design -cap_margin $routed_cap_margin
  repair_timing -setup -skip_pin_swap -setup_margin $routed_setup_margin
  repair_hold $routed_hold_margin $routed_hold_margin
  detailed_placement
  set changed 0
  set reroute {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $reroute} {
        lappend reroute $net
      }
    }
  }
  foreach net $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ROUTE repair $pass on routed wires changed $changed cells and routes [llength $reroute] nets again"
  global_route -verbose
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $build_dir/reports/route_drc.rpt -verbose 1
}

# The second pass is an ECO on the routed database. The first pass changed
# about a thousand cells, and the reroute of their nets left an xor2 of the
# tracker's divider driving 103 fF, so the sign-off read +0.093 ns of setup.
# The second pass also strengthens the weak clock leaves.
repair_routed 1
repair_routed 2
check_antennas -report_file $build_dir/reports/route_antennas.rpt
write_db $build_dir/route.odb
write_def $build_dir/route.def
