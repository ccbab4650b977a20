source flow/interfaces.tcl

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
read_spef $::env(VIEWS_DIR)/tsd_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# SLACKS
set groups [concat $interfaces {reset {rst_n reg_rst_n} scan {scan_in* scan_out*}}]
set file [open $::env(VIEW_REPORT) w]
write_group_slacks $file $corner $groups
foreach {check delay} {setup max hold min} {
  puts $file [format "%s all %s %.2f" $corner $check [worst_slack -$delay]]
  puts $file [format "%s total %s %.2f" $corner $check [total_negative_slack -$delay]]
}
close $file
