lassign $argv out_dir build
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

file mkdir $out_dir/reports
set_thread_count 4

# LIBRARIES
# The cells come first, since the first Liberty file sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

# Without the technology LEF the wire-load model of the Liberty file is used, which gave this block 2.5 times the
# cells and missed the clock by far.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Scan flip-flops are swapped in after the floorplan, and only for flip-flops that have a scan twin there. Delay
# cells are left to hold repair.
set_dont_use {sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dlygate4sd*}

# DESIGN
read_rtl -top hematite_acq {*}$sources

# Every register of the RTL keeps its own flip-flop, with its stored value, until the outline is frozen, because
# the sign-off comparison with the RTL pairs registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The unit build keeps the borders of the units only to count their cells. It has about 1% more cells than the
# flat build, mostly buffers on constants at the SRAM wrappers, and writes no netlist for layout.
if {$build eq "units"} {
  set_keep_hierarchy -all -across
}

# CLOCK GATING
# The gated build only lends its gates and their enables to the plain one (scripts/merge_clock_gates.py). It times
# the reset pins to their clocks, since gatesyn infers no gate for a register whose clear it cannot time. Enabled
# banks of four bits or more get a gate; metal fix 1's cones in the tracker and register block, and the port
# registers there and at the sample stream input, keep their multiplexers on ungated clocks.
if {$build eq "gated"} {
  set ::synthesis 1
}
read_sdc -read_dir /opt/signoff constraints/func.sdc
if {$build eq "gated"} {
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -except {u_tracker.* u_regs.* u_writer.in_*}
}

# UNIT BUILD
if {$build eq "units"} {
  synthesize
  write_netlist -flat -paths $out_dir/units.v

  set netlist [open $out_dir/units.v]
  while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+((?:sg13g2|RM_IHPSG13)_\S+)\s+\\?(\S+)\s*\($} $line -> master instance]} continue
    set unit top
    if {[regexp {^((?:[^.]*\.)*?u_[^.]+)\.} $instance -> prefix]} {
      set unit $prefix
    }
    foreach kind {logic flops macros} {
      if {![info exists count($unit,$kind)]} { set count($unit,$kind) 0 }
    }
    set kind [expr {[string match RM_* $master] ? "macros" : [string match *_df* $master] ? "flops" : "logic"}]
    incr count($unit,$kind)
    lappend units $unit
  }
  close $netlist

  set report [open $out_dir/reports/cells_by_unit.txt w]
  puts $report [format "%-20s %8s %8s %8s %7s" unit logic flops cells macros]
  set total {0 0 0}
  foreach unit [lsort -unique -dictionary $units] {
    set row [list $count($unit,logic) $count($unit,flops) $count($unit,macros)]
    set total [lmap sum $total value $row {expr {$sum + $value}}]
    lassign $row logic flops macros
    puts $report [format "%-20s %8d %8d %8d %7d" $unit $logic $flops [expr {$logic + $flops}] $macros]
  }
  lassign $total logic flops macros
  puts $report [format "%-20s %8d %8d %8d %7d" total $logic $flops [expr {$logic + $flops}] $macros]
  close $report
  exit 0
}

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cells.txt
report_design_area > $out_dir/reports/area.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_check_types > $out_dir/reports/electrical.txt
report_self_check > $out_dir/reports/self_check.txt

# NETLIST
write_netlist -flat $out_dir/$build.v
write_register_record -flat $out_dir/reports/registers.tsv
