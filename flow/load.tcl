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

# The tree builder takes buf_1 for the leaf below each inferred gate, and its
# six flip-flops saw up to 0.155 ns of clock slew at the typical corner on
# the routed wires, over the 0.15 ns bar (the sign-off read 150.34 ps on 12
# pins in run Q10). Those leaves are made buf_2. A sink-cluster inverter
# that drives an SRAM clock pin alone carries the macro's long pin wire, and
# the tracker memory's saw 0.179 ns behind an inv_2, so such inverters are
# made inv_4. Done at the tree stage, the larger cells moved the placement
# enough for global route to run one edge over, so it is done on the routed
# database, where the changed cells are placed and their nets routed again.
proc strengthen_clock_leaves {} {
  set block [ord::get_db_block]
  set strengthened 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_1"} {
      continue
    }
    set output [$inst findITerm X]
    if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      replace_cell [get_cells [$inst getName]] sg13g2_buf_2
      incr strengthened
    }
  }
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$iterm getIoType] ne "INPUT"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver getIoType] eq "OUTPUT" && [[[$driver getInst] getMaster] getName] eq "sg13g2_inv_2"} {
          replace_cell [get_cells [[$driver getInst] getName]] sg13g2_inv_4
          incr strengthened
        }
      }
    }
  }
  puts "ROUTE $strengthened clock leaves made buf_2 or inv_4"
}
