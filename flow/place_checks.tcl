check_placement -verbose
report_design_area
report_worst_slack -max
report_tns
write_def $::env(RESULTS_DIR)/3_place.def
