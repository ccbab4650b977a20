# FINAL TIMING
# The flow has read the extracted parasitics for its functional scenes. Shift mode gets them too.
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
read_spef -name routed $::env(RESULTS_DIR)/6_final.spef
load_modes -spef routed
report_scenes final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
