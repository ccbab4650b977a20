set corner $::env(VIEW_CORNER)
set lists [dict create slow $::env(LIB_LIST) typical $::env(TYPICAL_LIB_LIST) fast $::env(FAST_LIB_LIST)]
set file [open [dict get $lists $corner]]
set libraries [read $file]
close $file
foreach lib [concat $libraries $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_verilog $::env(VIEWS_DIR)/tsd.v
link_design tsd
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS WITHOUT PORT DRIVERS
# The driving cells name the slow library, so they are left for the integrator to give. The budgets
# are resolved at this corner, in the timer that sign-off runs, so each takes the register that
# sign-off takes there as its reference pin.
set mode $::env(VIEW_MODE)
set source_sdc [dict get [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
set file [open $source_sdc]
set lines [split [read $file] "\n"]
close $file
set stripped $::env(VIEWS_DIR)/${mode}_source.sdc
set file [open $stripped.$corner w]
foreach line $lines {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $file $line
  }
}
close $file
file rename -force $stripped.$corner $stripped
set ::clock_tree_built 1
read_sdc $stripped
puts [format "views %s %s: setup WNS %.1f, hold WNS %.1f (ps)" $mode $corner [worst_slack -max] [worst_slack -min]]

# HAND-OFF CONSTRAINTS
write_sdc -no_timestamp -digits 4 $::env(VIEWS_DIR)/tsd_${mode}_$corner.sdc
