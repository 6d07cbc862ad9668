# Worst setup paths into the lanes' stage 8 registers (preamble and
# unique-word sums) at one corner, on a database with its extracted wires.
# Environment: DB, CORNER, SPEF, BUILD_DIR.
set input_db $::env(DB)
source [file dirname [file dirname [file normalize [info script]]]]/flow/corner.tcl
read_spef $::env(SPEF)
read_sdc $sdc_file

set ends [get_pins -hierarchical -filter "direction == input" {*_s8*/D}]
if {[llength $ends] == 0} {
  error "no stage 8 register D pin found"
}
set paths [find_timing_paths -path_delay max -to $ends -group_path_count 1000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  error "no setup path into stage 8"
}
set worst [lindex $paths 0]
puts [format "STAGE8 %s endpoints %d worst slack %.3f from %s to %s" $corner [llength $ends] \
  [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
  [get_full_name [get_property $worst endpoint]]]
report_checks -path_delay max -to $ends -digits 3 -fields {slew cap fanout}
