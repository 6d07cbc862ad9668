source [file dirname [file dirname [file normalize [info script]]]]/flow/config.tcl

# HELD DESIGN OF METAL FIX 1
# Every wire of the parent is special wiring here, so the router treats it as
# fixed. It lays the new nets, the nets that lost a load, and a tap from each
# new load of a kept net to a pin on that net's parent wiring. The fix changes
# only Metal1 to Metal3 and Via1 and Via2, so those are its only layers here.
set fix_signal_layers Metal2-Metal3
set fix_top_layer Metal3

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $build_dir/held.def
set_routing_layers -signal $fix_signal_layers -clock $fix_signal_layers

# ROUTE
dict for {layer adjustment} $route_adjustments {
  if {$layer in {Metal2 Metal3}} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -verbose

# A router that cures antennas by itself would see only the tap of a held net
# here, and could only add diodes, which the fix may not. ROUTE_OPTIONS turns
# such a cure off. Antennas are checked once the taps are spliced into their
# parent wiring.
set route_options {}
if {[info exists ::env(ROUTE_OPTIONS)]} {
  set route_options $::env(ROUTE_OPTIONS)
}
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $fix_top_layer \
  -output_drc $build_dir/route_drc.rpt -verbose 1 {*}$route_options
write_def $build_dir/held_routed.def
