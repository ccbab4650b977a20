read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set corner $::env(VIEW_CORNER)
set lists [dict create slow $::env(LIB_LIST) fast $::env(FAST_LIB_LIST) typical $::env(TYPICAL_LIB_LIST)]
set file [open [dict get $lists $corner]]
set libraries [read $file]
close $file
foreach lib [concat $libraries $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS
# The rules hold one model, so every corner is extracted from model 0.
define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_DIR)/tsd_$corner.spef
read_spef $::env(VIEWS_DIR)/tsd_$corner.spef

# CONSTRAINTS WITHOUT PORT DRIVERS
# The driving cells name the slow library, and the timing model would count the clock port's driver
# into every arc, so the model is made from the hand-off constraints, which have none.
read_sdc $::env(VIEWS_DIR)/tsd_func_$corner.sdc
puts [format "views %s: setup WNS %.1f, hold WNS %.1f (ps)" $corner [worst_slack -max] [worst_slack -min]]

# TIMING MODEL
write_timing_model -library_name tsd_$corner -cell_name tsd $::env(VIEWS_DIR)/tsd_$corner.lib
