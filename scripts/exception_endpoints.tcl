set input_db $::env(DB)
source [file dirname [file dirname [file normalize [info script]]]]/flow/corner.tcl
set mode $::env(MODE)

# ENDPOINTS OF EACH EXCEPTED GROUP
# Lists every endpoint that the paths of a group reach, by pin and by register
# group, so that the excepted endpoints can be read against their reasons.
proc list_endpoints {label args} {
  global mode
  set ends [find_timing_paths {*}$args -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  array set pins {}
  array set groups {}
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    if {[info exists pins($pin)]} {
      continue
    }
    set pins($pin) 1
    regsub -all {\[[0-9]+\]} $pin {[*]} group
    regsub {\$_[A-Z0-9_]+_/} $group {/} group
    lassign [split $pin /] instance leaf
    if {$leaf eq "RESET_B"} {
      set group "clear pins (RESET_B)"
    } elseif {[regexp {^_[0-9]+_$} $instance]} {
      set cell [get_property [get_cells $instance] ref_name]
      set group "$leaf of $cell $instance"
    }
    incr groups($group)
  }
  if {[array size pins] == 0} {
    error "no path for $label in $mode"
  }
  puts "EXCEPTED $mode $label: [array size pins] endpoints"
  foreach group [lsort [array names groups]] {
    puts [format "EXCEPTED %s %s: %6d %s" $mode $label $groups($group) $group]
  }
}

list_endpoints "from the reset pins" -from [get_ports {core_rst_n axi_rst_n smp_rst_n}]
list_endpoints "smp_clk to core_clk and axi_clk" -from [get_clocks smp_clk] -to [get_clocks {core_clk axi_clk}]
list_endpoints "core_clk and axi_clk to smp_clk" -from [get_clocks {core_clk axi_clk}] -to [get_clocks smp_clk]
