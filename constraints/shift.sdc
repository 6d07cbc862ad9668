# CLOCKS
create_clock -name core_clk -period 20.0 [get_ports core_clk]
create_clock -name axi_clk -period 20.0 [get_ports axi_clk]
create_clock -name smp_clk -period 20.0 [get_ports smp_clk]

set_clock_uncertainty -setup 0.6 [all_clocks]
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
# Shift mode: every flip-flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset pins bypass their synchronizers and drive each domain directly.
set_case_analysis 1 [get_ports test_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# SAMPLE STREAM
set smp_edge [at_mean_arrival smp_clk]
set_input_delay {*}$smp_edge -max 8.0 [get_ports smp_t*]
set_input_delay {*}$smp_edge -min 0.0 [get_ports smp_t*]

# REGISTER ACCESS
set axi_edge [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" axil_*]
set axi_outputs [concat [get_ports -filter "direction == output" axil_*] [get_ports irq]]
set_input_delay {*}$axi_edge -max 8.0 $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 8.0 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# PREDICTION RECORD
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 8.0 [get_ports pred_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports pred_ready]
set_output_delay {*}$core_edge -max 8.0 [get_ports {pred_valid pred_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {pred_valid pred_data[*]}]

# SCAN CHAINS
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_edge -max 8.0 [concat $core_chains [get_ports {scan_en test_mode}]]
set_input_delay {*}$core_edge -min 0.0 [concat $core_chains [get_ports {scan_en test_mode}]]
set_input_delay {*}$axi_edge -max 8.0 [get_ports {scan_in[6]}]
set_input_delay {*}$axi_edge -min 0.0 [get_ports {scan_in[6]}]
set_input_delay {*}$smp_edge -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$smp_edge -min 0.0 [get_ports {scan_in[7]}]

set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_edge -max 8.0 $core_chain_ends
set_output_delay {*}$core_edge -min 0.0 $core_chain_ends
set_output_delay {*}$axi_edge -max 8.0 [get_ports {scan_out[6]}]
set_output_delay {*}$axi_edge -min 0.0 [get_ports {scan_out[6]}]
set_output_delay {*}$smp_edge -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$smp_edge -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# The reset pins are asynchronous and, with the synchronizers bypassed, reach the clear pin of every flip-flop of
# their domain. One shift period bounds that tree, and no hold check applies.
set reset_ports [get_ports {core_rst_n axi_rst_n smp_rst_n}]
set_max_delay 20.0 -ignore_clock_latency -from $reset_ports -to [all_registers -async_pins]
set_false_path -hold -from $reset_ports -to [all_registers -async_pins]
# The bypassed resets also arrive as data: core_rst_n at the register block's core-in-reset status and read-back
# registers and at the first stage of its own synchronizer, axi_rst_n at that stage and at the enables of the
# register block's two clock gates. The tester holds the reset pins still while it shifts, so these take the same
# bound and no hold check.
set reset_data_pins [concat [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == D"] [get_pins *.u_icg/GATE]]
set_max_delay 20.0 -ignore_clock_latency -from $reset_ports -to $reset_data_pins
set_false_path -hold -from $reset_ports -to $reset_data_pins

# SAMPLE CLOCK CROSSINGS
# Every chain stays inside one domain, so the only paths between smp_clk and the other two are the functional
# crossings into two-flop synchronizers and held header words. They keep the bound of the functional mode.
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks {core_clk axi_clk}]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks {core_clk axi_clk}]
# The release flags, capture enables and restart handshakes enter smp_clk only through two-flop synchronizers.
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks {core_clk axi_clk}] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks {core_clk axi_clk}] -to [get_clocks smp_clk]
