source [file dirname [file dirname [file normalize [info script]]]]/flow/config.tcl

# SPLICED DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $build_dir/route.def
check_antennas -report_file $build_dir/route_antennas.rpt
write_db $build_dir/route.odb
