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

# The block's own constraints, port drivers included, at one corner as sign-off times it.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
puts [format "block %s: mean clock arrival at the registers, clk %.1f ps, reg_clk %.1f ps" $corner \
  [mean_clock_arrival clk] [mean_clock_arrival reg_clk]]

set file [open $::env(VIEW_REPORT) w]
write_group_slacks $file $corner $interfaces
close $file
