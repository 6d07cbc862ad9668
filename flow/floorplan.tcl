source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/scan.tcl

proc on_grid {value step origin} {
  return [format %.3f [expr {floor(($value - $origin) / $step + 1e-6) * $step + $origin}]]
}

# CORE SIZE
# The core is the stated outline. The utilization that this netlist gives at
# placement is printed so that growth shows against the 56% target.
set block [ord::get_db_block]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {[$site getWidth] / 1000.0}]
set row_height [expr {[$site getHeight] / 1000.0}]
foreach {name step} [list core_width $site_width core_height $row_height] {
  set count [expr {[set $name] / $step}]
  if {abs($count - round($count)) > 1e-6} {
    error "$name [set $name] um is not a whole number of $step um steps"
  }
}
puts [format "FLOORPLAN macros %.0f um2, synthesized cells %.0f um2, core %.2f x %.2f um (fixed), %.1f%% before scan, tree and repair" \
  $macro_area $cell_area $core_width $core_height \
  [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]

set core_west $core_margin_x
set core_south $core_margin_y
set core_east [expr {$core_west + $core_width}]
set core_top [expr {$core_south + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_east + $core_margin_x}] [expr {$core_top + $core_margin_y}]] \
  -core_area [list $core_west $core_south $core_east $core_top]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS BY ROLE
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set buffers [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set metric_memories [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set tracker_memory [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $buffers] != 8 || [llength $metric_memories] != 4 || [llength $tracker_memory] != 1} {
  error "FLOORPLAN expects 8 buffer, 4 grid-metric and 1 tracker memories"
}
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [expr {[$buffer_master getWidth] / 1000.0}]
set buffer_height [expr {[$buffer_master getHeight] / 1000.0}]
set metric_master [[lindex $metric_memories 0] getMaster]
set metric_width [expr {[$metric_master getWidth] / 1000.0}]
set metric_height [expr {[$metric_master getHeight] / 1000.0}]
set tracker_master [$tracker_memory getMaster]
set tracker_width [expr {[$tracker_master getWidth] / 1000.0}]

# BUFFER BANK
# Rows count from the south. Rows 1 and 3 are mirrored so that their pins face
# rows 2 and 4 across channels A and B, and rows 2 and 3 stand back to back.
set west_column [on_grid [expr {$core_west + $spine_width}] $site_width $core_west]
set east_column [on_grid [expr {$west_column + $buffer_width + $macro_gap + $site_width}] $site_width $core_west]
set row_base(1) $core_south
set row_base(2) [on_grid [expr {$row_base(1) + $buffer_height + $channel_height + $row_height}] $row_height $core_south]
set row_base(3) [on_grid [expr {$row_base(2) + $buffer_height + $macro_gap + $row_height}] $row_height $core_south]
set row_base(4) [on_grid [expr {$row_base(3) + $buffer_height + $channel_height + $row_height}] $row_height $core_south]
set row_orient {1 MX 2 R0 3 MX 4 R0}
set bank_top [expr {$row_base(4) + $buffer_height}]
set bank_east [expr {$east_column + $buffer_width}]

foreach inst $buffers index {0 1 2 3 4 5 6 7} {
  set row [expr {$index / 2 + 1}]
  set x [expr {$index % 2 ? $east_column : $west_column}]
  place_macro -macro_name [$inst getName] -location [list $x $row_base($row)] \
    -orientation [dict get $row_orient $row] -exact
}

# GRID-METRIC ROW
set metric_base [on_grid [expr {$core_top - $metric_height}] $row_height $core_south]
if {$metric_base - $bank_top < 100.0} {
  error "FLOORPLAN leaves [expr {$metric_base - $bank_top}] um between bank and grid row"
}
set x $west_column
foreach inst $metric_memories {
  place_macro -macro_name [$inst getName] -location [list $x $metric_base] -orientation R0 -exact
  set x [on_grid [expr {$x + $metric_width + $macro_gap + $site_width}] $site_width $core_west]
}

# TRACKER MEMORY
set tracker_x [on_grid [expr {$core_east - $tracker_width}] $site_width $core_west]
if {$tracker_x - $bank_east < 150.0} {
  error "FLOORPLAN leaves [expr {$tracker_x - $bank_east}] um between bank and tracker memory"
}
place_macro -macro_name [$tracker_memory getName] -location [list $tracker_x $core_south] \
  -orientation MX -exact

# ROWS AND HALOS
# Rows are cut at the narrow halo all round. Halos are placement blockages owned
# by each macro, narrow on the pin edge so that capture registers and hold
# delay cells can sit beside the pins.
cut_rows -halo_width_x $halo_pin_side -halo_width_y $halo_pin_side
foreach inst [concat $buffers $metric_memories $tracker_memory] {
  set x1 [expr {[[$inst getBBox] xMin] / 1000.0}]
  set y1 [expr {[[$inst getBBox] yMin] / 1000.0}]
  set x2 [expr {[[$inst getBBox] xMax] / 1000.0}]
  set y2 [expr {[[$inst getBBox] yMax] / 1000.0}]
  set south $halo_other_side
  set north $halo_other_side
  if {[$inst getOrient] eq "R0"} {
    set south $halo_pin_side
  } else {
    set north $halo_pin_side
  }
  set region [list [expr {max($x1 - $halo_other_side, $core_west)}] [expr {max($y1 - $south, $core_south)}] \
    [expr {min($x2 + $halo_other_side, $core_east)}] [expr {min($y2 + $north, $core_top)}]]
  create_blockage -region $region -inst [$inst getName]
  $inst setPlacementStatus LOCKED
}

# CHANNEL MOUTHS
foreach {lower upper} {1 2 3 4} {
  set channel_bottom [expr {$row_base($lower) + $buffer_height + $halo_pin_side}]
  set channel_top [expr {$row_base($upper) - $halo_pin_side}]
  create_blockage -soft -region [list $west_column $channel_bottom [expr {$west_column + $mouth_depth}] $channel_top]
  create_blockage -soft -region [list [expr {$bank_east - $mouth_depth}] $channel_bottom $bank_east $channel_top]
}

# SLOT BETWEEN THE BANK COLUMNS
# The columns stand one halo apart rather than abutted, because the SRAM's
# Metal3 reaches its side edges. The slot holds a track or two that the
# router would fill with north-south wires, so it is closed to wiring up to
# Metal4 beside each row. North-south wires take the west spine or the east
# region. The channels stay open across the slot, so that their rails join.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set slot_west [expr {round(($west_column + $buffer_width) * $dbu)}]
set slot_east [expr {round($east_column * $dbu)}]
foreach row {1 2 3 4} {
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $slot_west [expr {round($row_base($row) * $dbu)}] \
      $slot_east [expr {round(($row_base($row) + $buffer_height) * $dbu)}]
  }
}

# PLACEMENT REGIONS
# The bank mux takes a column at the channel mouths and the lanes take the
# rest of the east region as horizontal stripes. The register block, the
# capture writer and the sequencer take the north-west region, which reaches
# over the mouth column. The sequencer exchanges about 600 nets with the
# other two, more than the corner beside the top bank row can carry
# downward, so it sits level with them rather than at the mouths. The band
# under the grid row is left to the metric unit, which reaches all four
# grid-metric memories. East of the grid row the band holds the tracker, and
# the north-east corner its prediction stage, near the prediction pins on
# either edge. The regions bind global placement only.
#
# The metric unit is held to its band. Left free, its stage 12 registers
# settled in the east end of the upper bank channel, between the lanes and
# the grid row, and their wires to the mouth column took the channel mouth
# one or two tracks over its horizontal capacity once the lanes held the
# phase banks.
proc add_region {name x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  puts [format "FLOORPLAN region %s %.2f %.2f %.2f %.2f" $name $x1 $y1 $x2 $y2]
}

set lanes [lsort -unique -integer [lmap inst [$block getInsts] {
  if {![regexp {^g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} continue
  set lane
}]]
if {$lanes eq ""} {
  error "FLOORPLAN finds no lane instances"
}
set east_region_west [expr {$bank_east + $halo_other_side}]
set lane_west [expr {$east_region_west + $mouth_column_width}]
set lane_south [expr {[[$tracker_memory getBBox] yMax] / 1000.0 + $halo_other_side}]
set band_south [expr {$metric_base - $halo_pin_side - $metric_band_height}]
set lane_height [expr {($band_south - $lane_south) / [llength $lanes]}]
foreach lane $lanes {
  set south [expr {$lane_south + $lane * $lane_height}]
  add_region lane_$lane $lane_west $south $core_east [expr {$south + $lane_height}]
}

add_region mouths $east_region_west $row_base(1) $lane_west $bank_top
add_region north_west $core_west [expr {$bank_top + $halo_other_side}] $lane_west $band_south

set metric_row_east [expr {[tcl::mathfunc::max {*}[lmap inst $metric_memories {[$inst getBBox] xMax}]] / 1000.0}]
add_region metric $core_west $band_south $metric_row_east [expr {$metric_base - $halo_pin_side}]

set corner_west [expr {$core_east - $prediction_corner}]
add_region tracker [expr {$metric_row_east + $halo_other_side}] $band_south $corner_west $core_top
add_region prediction $corner_west [expr {$core_top - $prediction_corner}] $core_east $core_top

source $flow_dir/pins.tcl

# SCAN FLOPS
# Flops are replaced before the power grid is built, since replacing cells
# has crashed on a design that already holds a grid.
swap_scan_flops

source $flow_dir/pdn.tcl
source $flow_dir/spares.tcl

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
