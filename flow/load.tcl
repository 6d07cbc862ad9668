source [file dirname [file normalize [info script]]]/config.tcl

# LIBRARIES
define_corners {*}[dict keys $corner_views]
dict for {corner views} $corner_views {
  lassign $views cell_view sram_view
  read_liberty -corner $corner $lib_dir(stdcell)/$cell_view.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $lib_dir(sram)/${master}_$sram_view.lib
  }
}

# DESIGN
if {[info exists input_db]} {
  read_db $build_dir/$input_db
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
  read_verilog $netlist_file
  link_design $design_name
}

read_sdc $sdc_file
set_dont_use $dont_use_cells
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

# Setup repair takes the prediction port at revision B's input and output
# delay, which is larger than the base's in func.sdc. The constraints read
# for reports and views stay those of the base.
proc prediction_budgets {budget} {
  set edge [at_mean_arrival core_clk]
  set_input_delay {*}$edge -max $budget [get_ports pred_ready]
  set_output_delay {*}$edge -max $budget [get_ports {pred_valid pred_data[*]}]
}

# Every port keeps the buffer that placement put beside it, so from the tree
# on no cell may join or leave the net between a pin and its buffer: a repair
# once took out the buffer of smp_rst_n and put the synchronizer's clears on
# the pin. Revision B moves the one buffer beside each prediction pin with its
# pin, so those buffers also stay buffers: the sizing before detailed routing
# once made 18 of them delay cells for hold, which stopped revision B's
# script.
proc hold_prediction_port_nets {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    $net setDoNotTouch 1
    if {[string match pred_* [$bterm getName]]} {
      foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}

# HOLD REPAIR
# Every path keeps the given margin over its hold check, but for the
# delay-line segment hops, which keep the segment margin. Repair takes one
# margin for all paths, so the difference comes off the hold uncertainty at
# the bank flip-flops' clock pins while it runs.
proc repair_hold {margin segment_margin} {
  global hold_uncertainty
  set bank_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match {*.u_lane.bank\[*} [get_full_name $pin]]} {
      lappend bank_pins $pin
    }
  }
  if {[llength $bank_pins] == 0} {
    error "no delay-line bank clock pin found"
  }
  set_clock_uncertainty -hold [expr {$hold_uncertainty - ($margin - $segment_margin)}] $bank_pins
  repair_timing -hold -hold_margin $margin
  unset_clock_uncertainty -hold $bank_pins
}
