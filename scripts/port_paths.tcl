set input_db $::env(DB)
source [file dirname [file dirname [file normalize [info script]]]]/flow/corner.tcl
read_spef $::env(SPEF)

# The budgets count from the register nearest the mean clock arrival, which
# the constraints pick when they are read. They are read again once the
# wires are loaded, so that the pick is that of the extracted design.
read_sdc $sdc_file

# INTERFACES
set interfaces [list \
  "sample stream in" [get_ports smp_t*] {} \
  "AXI4-Lite in" [get_ports -filter "direction == input" axil_*] {} \
  "AXI4-Lite and irq out" {} [concat [get_ports -filter "direction == output" axil_*] [get_ports irq]] \
  "pred_ready in" [get_ports pred_ready] {} \
  "prediction record out" {} [get_ports {pred_valid pred_data[*]}]]
set side [expr {$corner eq "fast" ? "min" : "max"}]

# WORST PATH OF EACH
foreach {label from to} $interfaces {
  set options [list -path_delay $side -group_path_count 1]
  if {$from ne ""} {
    lappend options -from $from
  } else {
    lappend options -to $to
  }
  set ends [find_timing_paths {*}$options]
  if {[llength $ends] == 0} {
    error "no $side path for $label"
  }
  set end [lindex $ends 0]
  puts [format "PORT %s %s %s %s slack %.3f from %s to %s" $::env(BUDGETS) $corner $side $label [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  if {[string match pred* $label]} {
    report_checks {*}$options -digits 3 -fields {slew cap fanout}
  }
}
