set input_db base.odb
set ::clock_tree_built 1
source [file dirname [file dirname [file normalize [info script]]]]/flow/load.tcl
set block [ord::get_db_block]

# NORTH-EDGE STRETCH
# The pins stand above the prediction stage, in the north-east corner region
# of the base floorplan, which is free of macros up to the grid-metric row.
set pin_track 0.48                    ;# Metal2 track pitch, tracks from x = 0
set north_pin_pitch [expr {5 * $pin_track}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_east [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set die_top [expr {[$die yMax] / 1000.0}]
set stretch_center [expr {$core_east - $prediction_corner / 2.0}]

# PREDICTION PORTS
set prediction_ports {}
foreach pattern {pred_valid pred_data* pred_ready} {
  set matched {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend matched [$bterm getName]
    }
  }
  lappend prediction_ports {*}[lsort -dictionary $matched]
}
if {[llength $prediction_ports] != 66} {
  error "ECO found [llength $prediction_ports] prediction ports, not 66"
}

# PORT BUFFERS
# Each port has the one buffer that the base placed beside it. The buffer
# follows its pin, and every net on it loses its wires for the new route.
set port_buffers {}
set touched_nets {}
foreach name $prediction_ports {
  set net [[$block findBTerm $name] getNet]
  set cells [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $cells] != 1 || ![string match sg13g2_buf_* [[[lindex $cells 0] getMaster] getName]]} {
    error "ECO port $name has no single port buffer: [lmap cell $cells {$cell getName}]"
  }
  lappend port_buffers [lindex $cells 0]
}

# PINS
# West to east in the order that the base used from south to north.
set first [expr {round(($stretch_center - ([llength $prediction_ports] - 1) * $north_pin_pitch / 2.0) / $pin_track) * $pin_track}]
set along $first
foreach name $prediction_ports {
  place_pin -pin_name $name -layer $pin_layer_north_south -location [list $along $die_top] -force_to_die_boundary
  set along [expr {$along + $north_pin_pitch}]
}
puts [format "ECO pins from x %.2f to %.2f um on %s at a %.2f um pitch" \
  $first [expr {$along - $north_pin_pitch}] $pin_layer_north_south $north_pin_pitch]

# PLACEMENT
# Fill comes out so that the buffers can take free sites below their pins.
# Every other cell is locked while the buffers are legalized, and gets its
# own status back afterwards.
remove_fillers
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 1000.0}]
foreach name $prediction_ports buffer $port_buffers {
  set pin_x [expr {[[[$block findBTerm $name] getBBox] xMin] / 1000.0}]
  set width [expr {[[$buffer getMaster] getWidth] / 1000.0}]
  set x [expr {round(($pin_x - $width / 2.0) / $pin_track) * $pin_track}]
  set y [expr {$core_top - $row_height}]
  $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
}
set held {}
foreach inst [$block getInsts] {
  if {$inst in $port_buffers || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach buffer $port_buffers {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched_nets} {
      lappend touched_nets $net
    }
  }
}
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
puts "ECO moved [llength $port_buffers] port buffers and unrouted [llength $touched_nets] nets"

# TIMING ESTIMATE
# Port paths with placement wires on the touched nets, for the log only. The
# routed design is timed after extraction.
estimate_parasitics -placement
report_checks -path_delay max -to [get_ports {pred_valid pred_data[*]}] -format end -digits 3
report_checks -path_delay max -from [get_ports pred_ready] -format end -digits 3
report_checks -path_delay max -to [get_ports {pred_valid pred_data[*]}] -digits 3
report_checks -path_delay max -from [get_ports pred_ready] -digits 3

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
