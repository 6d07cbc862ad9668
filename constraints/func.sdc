# CLOCKS
create_clock -name core_clk -period 8.696 [get_ports core_clk]
create_clock -name axi_clk -period 17.392 [get_ports axi_clk]
create_clock -name smp_clk -period 25.0 [get_ports smp_clk]

set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.522 [get_clocks axi_clk]
set_clock_uncertainty -setup 0.75 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: scan shift is off and the reset synchronizers and clock gates work as in use.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset pins reach only their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# SAMPLE STREAM
set smp_edge [at_mean_arrival smp_clk]
set_input_delay {*}$smp_edge -max 10.0 [get_ports smp_t*]
set_input_delay {*}$smp_edge -min 0.0 [get_ports smp_t*]

# REGISTER ACCESS
set axi_edge [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" axil_*]
set axi_outputs [concat [get_ports -filter "direction == output" axil_*] [get_ports irq]]
set_input_delay {*}$axi_edge -max 7.8 $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 7.8 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# PREDICTION RECORD
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 3.5 [get_ports pred_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports pred_ready]
set_output_delay {*}$core_edge -max 3.5 [get_ports {pred_valid pred_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {pred_valid pred_data[*]}]

# TEST
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_edge -max 3.479 [concat $core_chains [get_ports {scan_en test_mode}]]
set_input_delay {*}$core_edge -min 0.0 [concat $core_chains [get_ports {scan_en test_mode}]]
set_input_delay {*}$axi_edge -max 6.957 [get_ports {scan_in[6]}]
set_input_delay {*}$axi_edge -min 0.0 [get_ports {scan_in[6]}]
set_input_delay {*}$smp_edge -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$smp_edge -min 0.0 [get_ports {scan_in[7]}]

set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_edge -max 3.479 $core_chain_ends
set_output_delay {*}$core_edge -min 0.0 $core_chain_ends
set_output_delay {*}$axi_edge -max 6.957 [get_ports {scan_out[6]}]
set_output_delay {*}$axi_edge -min 0.0 [get_ports {scan_out[6]}]
set_output_delay {*}$smp_edge -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$smp_edge -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# The reset pins are asynchronous and reach only their reset synchronizers, so one core period bounds their wires
# and no hold check applies. Synthesis times each pin as an input of its own clock instead, because it infers no
# clock gate for a register whose clear it cannot time. Layout and sign-off never set ::synthesis.
if {[info exists ::synthesis] && $::synthesis} {
  set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
  set_input_delay 0.0 -clock axi_clk [get_ports axi_rst_n]
  set_input_delay 0.0 -clock smp_clk [get_ports smp_rst_n]
} else {
  set_max_delay 8.696 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n smp_rst_n}]
  set_false_path -hold -from [get_ports {core_rst_n axi_rst_n smp_rst_n}]
}

# SAMPLE CLOCK CROSSINGS
# smp_clk is asynchronous to core_clk and axi_clk. Every crossing lands on a two-flop synchronizer, on a bit of a
# Gray-coded overrun count or on header words held still under a synchronized full flag, so it needs no hold check.
# One core period bounds it, which keeps the bits of a count within one sample clock of each other.
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks {core_clk axi_clk}]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks {core_clk axi_clk}]
# The release flags, capture enables and restart handshakes enter smp_clk only through two-flop synchronizers.
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks {core_clk axi_clk}] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks {core_clk axi_clk}] -to [get_clocks smp_clk]
