set input_db final.odb
source [file dirname [file dirname [file normalize [info script]]]]/flow/corner.tcl
set out_dir [file normalize $::env(OUT_DIR)]

# PARASITICS
# The sign-off's own extraction of this corner, with its corner scaling of
# the capacitance, so that the views carry the signed-off delays.
read_spef $::env(SPEF)

# TIMING
# Timed with the view's constraints, so the inputs have no port drivers here.
set report $out_dir/timing_$corner.rpt
report_tns -digits 3 > $report
report_tns -min -digits 3 >> $report
report_checks -path_delay min_max -format slack_only -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# TIMING VIEW
write_timing_model -corner $corner -library_name ${design_name}_$corner $out_dir/${design_name}_$corner.lib
