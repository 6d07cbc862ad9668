source [file dirname [file dirname [file normalize [info script]]]]/flow/config.tcl

# ROUTE OF THE TOUCHED NETS
# The fixed database keeps every wire but those of the touched nets, which
# the router lays again. It may move a neighbouring signal wire to make room,
# and the changed-layers report lists every net whose wiring changed.
read_db $build_dir/fixed.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $build_dir/route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/route_antennas.rpt
write_db $build_dir/route.odb
write_def $build_dir/route.def
