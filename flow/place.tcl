set input_db floorplan.odb
source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/scan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports
set block [ord::get_db_block]

# PLACEMENT REGIONS
# Registers keep the unit prefix of their names (g_lane[1], u_regs) in the
# flat netlist, and the gates between them do not. The bank mux and the
# prediction stage are told apart from the rest of their units by register
# name.
set register_groups {
  bank_mux {u_bank.bc_* u_bank.captured_* u_bank.issued_* u_bank.read_issued*}
  prediction {u_tracker.pred_* u_tracker.skid_* u_tracker.drop_count*}
}
set region_units {
  mouths {bank_mux}
  north_west {u_regs u_writer u_sequencer}
  metric {u_metric}
  tracker {u_tracker}
  prediction {prediction}
}
set label_fanout 40

proc unit_of {name groups} {
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  if {[regexp {^([^.]+)\.} $name -> prefix]} {
    return [string map {\\ {}} $prefix]
  }
  return ""
}

# Each unnamed cell takes the unit that most of its neighbours on small nets
# belong to, pass by pass outward from the registers. Cells on a port's net
# stay free, so that port buffers remain at their pins.
proc cell_units {groups max_fanout} {
  set block [ord::get_db_block]
  set units [dict create]
  set nets {}
  set port_cells [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set members [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength [$net getBTerms]] > 0} {
      foreach inst $members {
        dict set port_cells $inst 1
      }
      continue
    }
    if {[llength $members] > 1 && [llength $members] <= $max_fanout} {
      lappend nets $members
    }
  }
  foreach inst [$block getInsts] {
    set unit [unit_of [$inst getName] $groups]
    if {$unit ne "" && ![[$inst getMaster] isBlock]} {
      dict set units $inst $unit
    }
  }
  while 1 {
    set tally [dict create]
    foreach members $nets {
      set labels [lmap inst $members {
        if {![dict exists $units $inst]} continue
        dict get $units $inst
      }]
      if {$labels eq ""} {
        continue
      }
      foreach inst $members {
        if {![dict exists $units $inst] && ![dict exists $port_cells $inst]} {
          foreach label $labels {
            dict incr tally $inst,$label
          }
        }
      }
    }
    if {[dict size $tally] == 0} {
      return $units
    }
    set best [dict create]
    dict for {key count} $tally {
      lassign [split $key ,] inst label
      if {![dict exists $best $inst] || $count > [lindex [dict get $best $inst] 1]} {
        dict set best $inst [list $label $count]
      }
    }
    dict for {inst choice} $best {
      dict set units $inst [lindex $choice 0]
    }
  }
}

# Each lane goes to its own stripe. Cells added since the last call join
# their neighbours' region too.
proc fill_regions {groups region_units max_fanout} {
  set block [ord::get_db_block]
  set region_of [dict create]
  foreach region [$block getRegions] {
    set name [$region getName]
    if {[regexp {^lane_(\d+)$} $name -> lane]} {
      dict set region_of "g_lane\[$lane\]" $region
    }
    if {[dict exists $region_units $name]} {
      foreach unit [dict get $region_units $name] {
        dict set region_of $unit $region
      }
    }
  }
  dict for {inst unit} [cell_units $groups $max_fanout] {
    if {[dict exists $region_of $unit] && [$inst getRegion] eq "NULL"} {
      [dict get $region_of $unit] addInst $inst
    }
  }
  foreach region [$block getRegions] {
    puts "PLACE region [$region getName] [llength [$region getRegionInsts]] cells"
  }
}

# SHARED TIES
# One tie for each pin took some 20,000 um2, most of it at the SRAM test
# pins. Pins within one tile share a tie, up to the cells' fanout limit.
proc share_ties {master_name pin_name} {
  global tie_fanout tie_tile
  set block [ord::get_db_block]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm $pin_name]]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set load [lindex $loads 0]
    set box [$load getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set step [expr {int($tie_tile * [$block getDbUnitsPerMicron])}]
    dict lappend tiles [list [expr {$x / $step}] [expr {$y / $step}]] [list $x $inst $net $load]
  }
  set removed 0
  dict for {tile ties} $tiles {
    set ties [lsort -index 0 -integer $ties]
    for {set first 0} {$first < [llength $ties]} {incr first $tie_fanout} {
      set group [lrange $ties $first [expr {$first + $tie_fanout - 1}]]
      lassign [lindex $group 0] x kept_inst kept_net
      foreach entry [lrange $group 1 end] {
        lassign $entry x inst net load
        $load disconnect
        $load connect $kept_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }

      # Repair would give each pin its own tie again.
      if {[llength $group] > 1} {
        $kept_inst setDoNotTouch 1
        $kept_net setDoNotTouch 1
      }
    }
  }
  puts "PLACE $master_name: $removed ties shared"
}

# FIRST PLACEMENT
# Only for the scan order: chains are stitched by where the flops landed,
# then the placement is redone with the chains and timing in view.
remove_buffers
fill_regions $register_groups $region_units $label_fanout
global_placement -density $place_density
stitch_scan_chains

# PORT BUFFERS AND TIES
buffer_ports -inputs -outputs
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
share_ties sg13g2_tielo L_LO
share_ties sg13g2_tiehi L_HI
fill_regions $register_groups $region_units $label_fanout

# TIMING-DRIVEN PLACEMENT
# The placer keeps every cell outside the regions that it does not belong
# to, so it may not add buffers here. Repair follows once the regions are
# gone. Cells also swell where the placer's trial routes overflow, because
# the routes between the lanes and the metric unit sit close to the limit:
# without it a netlist four registers smaller left two vertical gcell edges
# there one track over at global route.
global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place -keep_resize_below_overflow 0
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
write_db $build_dir/global_place.odb
write_def $build_dir/global_place.def

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v

# REPORTS
estimate_parasitics -placement
report_design_area > $build_dir/reports/place_area.rpt
report_cell_usage > $build_dir/reports/place_cells.rpt
report_tns -digits 3 > $build_dir/reports/place_timing.rpt
report_worst_slack -max -digits 3 >> $build_dir/reports/place_timing.rpt
report_worst_slack -min -digits 3 >> $build_dir/reports/place_timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $build_dir/reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_electrical.rpt

# CONGESTION
# A trial global route of the placed design, kept out of the saved database.
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $build_dir/reports/place_route_estimate.rpt [list \
  global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/place_congestion.rpt]
estimate_parasitics -global_routing
report_tns -digits 3 > $build_dir/reports/place_timing_routed.rpt
report_worst_slack -max -digits 3 >> $build_dir/reports/place_timing_routed.rpt

# STATIC DROP
set_power_activity -input -activity $input_activity
report_power -corner slow > $build_dir/reports/place_power.rpt
foreach net {VDD VSS} {
  tee -file $build_dir/reports/place_ir_$net.rpt [list analyze_power_grid -net $net -corner slow -fed_at_ports]
}
