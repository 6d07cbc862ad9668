# The routed database: the base's comes from the clock leaf mend.
set input_db route.odb
if {[info exists ::env(ROUTED_DB)]} {
  set input_db $::env(ROUTED_DB)
}
set ::clock_tree_built 1
source [file dirname [file normalize [info script]]]/load.tcl
set views_dir $build_dir/views
file mkdir $views_dir $build_dir/reports

# FINAL DATABASE
# The database and the DEF are written ahead of any extraction, which drops
# the router's patches.
check_placement -verbose
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $build_dir/final.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef

# CONSTRAINTS
# The timing views are written one corner at a time. Their constraints leave
# out the port drivers, which name the slow library and belong to the
# surrounding design.
write_sdc -no_timestamp $views_dir/$design_name.sdc
set source [open $views_dir/$design_name.sdc]
set target [open $views_dir/timing_view.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
