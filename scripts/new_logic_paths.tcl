set input_db $::env(DB)
source [file dirname [file dirname [file normalize [info script]]]]/flow/corner.tcl
read_spef $::env(SPEF)
read_sdc $sdc_file

# PATHS THROUGH THE FIX
# The worst setup path at the slow corner and the worst hold path at the fast
# one through each net that the fix created.
set side [expr {$corner eq "fast" ? "min" : "max"}]
set nets [get_nets mf1_*]
if {[llength $nets] == 0} {
  error "no net of the fix in this database"
}
set worst {}
foreach net $nets {
  set ends [find_timing_paths -path_delay $side -through $net -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no $side path through [get_full_name $net]"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  puts [format "NEWLOGIC %s %s %s slack %.3f from %s to %s" $corner $side [get_full_name $net] $slack \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack $net]
  }
}
puts [format "NEWLOGIC %s %s worst slack %.3f through %s" $corner $side {*}[lreplace $worst 1 1 [get_full_name [lindex $worst 1]]]]
report_checks -path_delay $side -through [lindex $worst 1] -digits 3 -fields {slew cap fanout}
