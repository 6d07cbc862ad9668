# DESIGN
set design_name hematite_acq
set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]

if {[info exists ::env(BUILD_DIR)]} {
  set build_dir [file normalize $::env(BUILD_DIR)]
} else {
  set build_dir $repo_dir/build/$design_name/layout
}
if {[info exists ::env(NETLIST)]} {
  set netlist_file [file normalize $::env(NETLIST)]
} else {
  set netlist_file $repo_dir/build/$design_name/synth/$design_name.v
}
if {[info exists ::env(SDC)]} {
  set sdc_file [file normalize $::env(SDC)]
} else {
  set sdc_file $repo_dir/constraints/func.sdc
}
file mkdir $build_dir

set_thread_count 4

# KIT
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set lib_dir(stdcell) $kit_dir/sg13g2_stdcell/lib
set lib_dir(sram) $kit_dir/sg13g2_sram/lib
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set site_name CoreSite
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# FLOORPLAN
# The outline is fixed at RTL freeze (specification, Sizes and margins): the
# routed standard-cell area of the first full pass plus the macro area, at 56%
# and 1.6:1. A later netlist changes the utilization, never the outline.
set utilization 0.56                  ;# target that sized the outline
set aspect_ratio 1.6                  ;# width over height
set core_width 2736.00                ;# 5,700 sites of 0.48 um
set core_height 1712.34               ;# 453 rows of 3.78 um
set core_margin_x 10.08               ;# 21 sites
set core_margin_y 11.34               ;# 3 rows
set spine_width 80.0
set channel_height 120.0
set macro_gap 4.8                     ;# between macros that face away from each other
set halo_pin_side 4.8
set halo_other_side 9.6
set mouth_depth 40.0                  ;# soft blockage inside each channel end
set mouth_column_width 150.0          ;# bank mux, between the bank and the lanes
set metric_band_height 150.0          ;# metric unit and tracker, under the grid row
set prediction_corner 250.0           ;# prediction stage, north-east corner

# SPARE CELLS
# About 100 um2 a cluster. The count is set from the routed utilization, which
# must stay at or under 56% at the fixed outline (specification, Spare cells and metal fix 1).
set spare_cells {
  sg13g2_inv_2 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_nand4_1 1
  sg13g2_nor4_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_buf_2 1
}
set spare_tie_cell sg13g2_tielo
set spare_clusters {north_west 12 tracker 8 prediction 4 lane_0 3 lane_1 3 lane_2 3}
set spare_inset 30.0                  ;# from each region's edges
set spare_macro_clearance 25.0        ;# keeps clusters out of SRAM pin rows
set spare_strap_margin 1.0            ;# beside each TopMetal1 strap

# PINS
set pin_layer_east_west Metal3
set pin_layer_north_south Metal2
set pin_pitch 2.52                    ;# six horizontal tracks
set pin_corner_keepout 20.0

# POWER GRID
set rail_width 0.44
set strap_tm1_width 6.0
set strap_tm1_pitch 100.0
set macro_strap_width 4.0
set macro_strap_pitch 40.0

# PLACEMENT
set place_density 0.64
set tie_fanout 8                    ;# the cells' fanout limit
set tie_tile 20.0                  ;# um, the span of pins that share a tie
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5

# ROUTED TIMING
# The kit's extraction rules are nominal, and the sign-off times the slow
# corner with their capacitance times 1.12. The fast corner keeps the
# nominal figures here: taken at 0.88 in a session with both corners, hold
# repair added 288 buffers for misses that the sign-off, one corner at a
# time, did not see.
set corner_capacitance {slow 1.12 fast 1.0}
set hold_uncertainty 0.05              ;# the constraints' hold uncertainty on every clock

# GLOBAL ROUTE
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# REVISION B
# Revision B takes this layout's logic unchanged and raises the prediction
# port's input and output delay to 4.35 ns. Its pins also move to the north
# edge, which lengthened the wire from pred_ready into the drop count by
# 0.3 ns in a trial, so setup repair in the base works to the sum.
set revision_b_budget 4.65            ;# prediction port delay for setup repair

# POWER ESTIMATE
set input_activity 0.1                ;# toggles per cycle at the inputs, until the workload gives activity

# SCAN
set scan_stripe 37.8                  ;# ten rows per pass of the chain order
set scan_chains {
  0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk
  6 axi_clk
  7 smp_clk
}
set segment_pattern {\.u_lane\.bank\[[0-3]\]\[([1-9]|1[0-8])\]\[[0-9]+\]}
set scan_pairs {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
}
