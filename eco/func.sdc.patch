--- constraints/func.sdc
+++ constraints/func.sdc
@@ -46,9 +46,9 @@
 
 # PREDICTION RECORD
 set core_edge [at_mean_arrival core_clk]
-set_input_delay {*}$core_edge -max 3.5 [get_ports pred_ready]
+set_input_delay {*}$core_edge -max 4.35 [get_ports pred_ready]
 set_input_delay {*}$core_edge -min 0.0 [get_ports pred_ready]
-set_output_delay {*}$core_edge -max 3.5 [get_ports {pred_valid pred_data[*]}]
+set_output_delay {*}$core_edge -max 4.35 [get_ports {pred_valid pred_data[*]}]
 set_output_delay {*}$core_edge -min 0.0 [get_ports {pred_valid pred_data[*]}]
 
 # TEST
