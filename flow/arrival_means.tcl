# ROUTED LAYOUT AT ONE CORNER
set file [open $::env(ARRIVAL_LIB_LIST)]
set libraries [read $file]
close $file
foreach lib [concat $libraries $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_verilog $::env(ARRIVAL_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(ARRIVAL_SPEF)

# MEAN REGISTER ARRIVAL
# The constraints' own measure, from the sign-off helper that they source: the mean over the registers
# of the clock, midway between early and late, with the memories and clock gates left out.
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set mean [mean_clock_arrival clk]
set file [open $::env(ARRIVAL_OUTPUT) w]
puts $file [format "mean arrival clk %s %.1f" $::env(ARRIVAL_CORNER) $mean]
close $file
puts [format "mean arrival clk %s %.1f ps" $::env(ARRIVAL_CORNER) $mean]
