source [file dirname [file dirname [file normalize [info script]]]]/flow/config.tcl

# HELD DESIGN
# Every wire of the base is special wiring here, so the router treats it as
# fixed and lays only the nets that the ECO opened.
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $build_dir/held.def
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTE
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $build_dir/route_drc.rpt -verbose 1
write_def $build_dir/held_routed.def
