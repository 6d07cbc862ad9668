set input_db $::env(DB)
source [file dirname [file dirname [file normalize [info script]]]]/flow/corner.tcl
read_spef $::env(SPEF)

# SLACK BETWEEN THE CLOCKS
proc worst_slack {from to side} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no $side path from $from to $to"
  }
  return [get_property [lindex $ends 0] slack]
}

proc measure {label} {
  global corner slack
  foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    foreach {side check} {max setup min hold} {
      set slack($from,$to,$check) [worst_slack $from $to $side]
      puts [format "OFFSET %s %s %s to %s %s %.3f" $label $corner $from $to $check $slack($from,$to,$check)]
    }
  }
}

# TOLERATED OFFSET
# An axi_clk that reaches the block late by d gives the core-to-axi paths d
# more setup slack and d less hold slack, and the axi-to-core paths the
# reverse. The tolerance is the smaller of the two slacks that it eats.
measure pins
set late [expr {min($slack(core_clk,axi_clk,hold), $slack(axi_clk,core_clk,setup))}]
set early [expr {min($slack(core_clk,axi_clk,setup), $slack(axi_clk,core_clk,hold))}]
puts [format "OFFSET tolerated %s axi_clk late %.3f early %.3f" $corner $late $early]

# CROSS-CHECK
# The tolerance applied as source latency must bring the binding slack to 0.
foreach {direction offset first second} [list late $late {core_clk,axi_clk,hold} {axi_clk,core_clk,setup} \
                                          early [expr {-$early}] {core_clk,axi_clk,setup} {axi_clk,core_clk,hold}] {
  set_clock_latency -source $offset [get_clocks axi_clk]
  measure $direction
  set binding [expr {min($slack($first), $slack($second))}]
  puts [format "OFFSET cross-check %s %s binding slack %.3f" $corner $direction $binding]
  if {abs($binding) > 0.005} {
    error "the $direction offset of [format %.3f $offset] ns leaves [format %.3f $binding] ns, not 0"
  }
}
set_clock_latency -source 0 [get_clocks axi_clk]
