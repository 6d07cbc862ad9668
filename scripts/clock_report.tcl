set input_db $::env(DB)
source [file dirname [file dirname [file normalize [info script]]]]/flow/corner.tcl

# LIMITS
# The specification's limits, which a variable may only tighten.
set limit(insertion) 3.0
set limit(skew) 0.6
set limit(balance) 0.15
foreach {name variable} {insertion MAX_INSERTION_NS skew MAX_SKEW_NS balance MAX_BALANCE_NS} {
  if {[info exists ::env($variable)]} {
    set limit($name) [expr {min($limit($name), $::env($variable))}]
  }
}
set balanced_clocks {core_clk axi_clk}

# The skew target shared out before the tree: flip-flops of one clock within
# 0.35 ns, and macros early by no more than keeps the whole at 0.55 ns. Port
# registers stay within the sign-off's window around the mean, and clock pins
# meet its slew bar at the typical corner.
set limit(flop_spread) 0.35
set limit(domain_skew) 0.55
set limit(port_offset) 0.3
set limit(typical_slew) 0.15

# PARASITICS
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}

# ARRIVALS
# Every register and macro clock pin counts for the clock that reaches it. A
# pin that no tree buffer or inverter drives has no tree above it.
set misses {}
set untreed 0

# Registers that a port reaches, or that reach a port, through logic alone
set port_registers {}
set data_inputs [get_ports -filter "direction == input" {smp_t* axil_* pred_ready}]
set data_outputs [get_ports -filter "direction == output" {axil_* irq pred_*}]
foreach object [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
  [get_fanin -to $data_outputs -startpoints_only -flat]] {
  if {![catch {get_cells -of_objects $object} cell] && $cell ne ""} {
    dict set port_registers [get_full_name $cell] 1
  }
}
if {[dict size $port_registers] == 0} {
  lappend misses "no register on a port path found"
}

set slowest_slew 0.0
foreach clock [lmap item [all_clocks] {get_name $item}] {
  set arrivals {}
  set flop_arrivals {}
  set port_arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set cell [get_cells -of_objects $pin]
    if {![get_property [get_property $cell liberty_cell] is_memory]} {
      lappend flop_arrivals $arrival
    }
    if {[dict exists $port_registers [get_full_name $cell]]} {
      lappend port_arrivals $arrival
    }
    set slowest_slew [expr {max($slowest_slew, [get_property $pin slew_max])}]
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
      incr untreed
    } else {
      set driver_cell [get_property [get_property $driver liberty_port] lib_cell]
      if {![get_property $driver_cell is_buffer] && ![get_property $driver_cell is_inverter]} {
        incr untreed
      }
    }
    lappend arrivals $arrival
  }
  if {$arrivals eq "" || $flop_arrivals eq ""} {
    lappend misses "$clock reaches no flip-flop clock pin"
    continue
  }
  set arrivals [lsort -real $arrivals]
  set flop_arrivals [lsort -real $flop_arrivals]
  set count($clock) [llength $arrivals]
  set earliest($clock) [lindex $arrivals 0]
  set latest($clock) [lindex $arrivals end]
  set mean($clock) [expr {[tcl::mathop::+ {*}$arrivals] / $count($clock)}]
  set skew($clock) [expr {$latest($clock) - $earliest($clock)}]
  set flop_spread($clock) [expr {[lindex $flop_arrivals end] - [lindex $flop_arrivals 0]}]
  set port_count($clock) [llength $port_arrivals]
  if {$port_arrivals ne ""} {
    set port_arrivals [lsort -real $port_arrivals]
    set port_early($clock) [expr {[lindex $port_arrivals 0] - $mean($clock)}]
    set port_late($clock) [expr {[lindex $port_arrivals end] - $mean($clock)}]
  }
}
if {$untreed > 0} {
  lappend misses "$untreed clock pins have no tree buffer or inverter before them"
}

# CLOCK GATES
# Each gate drives a leaf buffer or inverter, never a register directly.
set gates 0
set bare_gates {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property [get_property $cell liberty_cell] is_clock_gate]} {
    continue
  }
  incr gates
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set load_cell [get_property [get_cells -of_objects $load] liberty_cell]
      if {![get_property $load_cell is_buffer] && ![get_property $load_cell is_inverter]} {
        lappend bare_gates [get_full_name $cell]
        break
      }
    }
  }
}
if {$gates == 0} {
  lappend misses "no clock gate found"
}
if {$bare_gates ne ""} {
  lappend misses "[llength $bare_gates] clock gates drive a register without a leaf buffer, such as [lindex $bare_gates 0]"
}

# TABLE
puts [format "CLOCK corner %s" $corner]
puts [format "CLOCK %-10s %7s %9s %9s %9s %9s %9s %6s %9s" \
  clock pins earliest mean latest skew flops ports offsets]
foreach clock [lsort [array names count]] {
  set offsets -
  if {$port_count($clock) > 0} {
    set offsets [format "%+.3f/%+.3f" $port_early($clock) $port_late($clock)]
    set offset [expr {max(-$port_early($clock), $port_late($clock))}]
    if {$offset > $limit(port_offset)} {
      lappend misses [format "%s port registers %.3f ns from the mean, over %.3f ns" $clock $offset $limit(port_offset)]
    }
  }
  puts [format "CLOCK %-10s %7d %9.3f %9.3f %9.3f %9.3f %9.3f %6d %9s" $clock $count($clock) $earliest($clock) \
    $mean($clock) $latest($clock) $skew($clock) $flop_spread($clock) $port_count($clock) $offsets]
  if {$latest($clock) > $limit(insertion)} {
    lappend misses [format "%s insertion %.3f ns over %.3f ns" $clock $latest($clock) $limit(insertion)]
  }
  set skew_limit [expr {min($limit(skew), $limit(domain_skew))}]
  if {$skew($clock) > $skew_limit} {
    lappend misses [format "%s skew %.3f ns over %.3f ns" $clock $skew($clock) $skew_limit]
  }
  if {$flop_spread($clock) > $limit(flop_spread)} {
    lappend misses [format "%s flip-flop spread %.3f ns over %.3f ns" $clock $flop_spread($clock) $limit(flop_spread)]
  }
}
puts [format "CLOCK gates %d, slowest register clock pin slew %.3f ns" $gates $slowest_slew]
if {[string match typ* $corner] && $slowest_slew > $limit(typical_slew)} {
  lappend misses [format "clock pin slew %.3f ns over %.3f ns at the typical corner" $slowest_slew $limit(typical_slew)]
}
lassign $balanced_clocks first second
if {[info exists mean($first)] && [info exists mean($second)]} {
  set balance [expr {abs($mean($first) - $mean($second))}]
  puts [format "CLOCK %s - %s mean insertion %.3f ns" $first $second [expr {$mean($first) - $mean($second)}]]
  if {$balance > $limit(balance)} {
    lappend misses [format "%s and %s means %.3f ns apart, over %.3f ns" $first $second $balance $limit(balance)]
  }
}
foreach miss $misses {
  puts "CLOCK MISS $miss"
}
if {$misses ne ""} {
  exit 1
}
puts "CLOCK PASS"
